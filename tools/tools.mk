ifndef TOOLS_MK_READ
TOOLS_MK_READ := 1

TOOL_THREADS ?= 8

SYNTH_RUN = gatesyn $(ROOT)/tools/synth.tcl
PNR_RUN = laypnr -exit -no_splash -threads $(TOOL_THREADS)
EQUIV_RUN = $(ROOT)/tools/eqcheck.sh

endif
