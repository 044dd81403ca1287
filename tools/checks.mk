ifndef CHECKS_TOOLS_MK_READ
CHECKS_TOOLS_MK_READ := 1

# gate-level runs of the chip bench in the simulator
GATE_SIM_RUN = $(ROOT)/tools/checks_gate_sim.sh

endif
