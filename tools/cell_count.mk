# cell count of each unit, synthesized alone at the slow corner as the levels are
CELL_COUNT_UNITS := port_unit:clk_core,clk_ref regs:clk_core spi_slave:spi_clk,clk_core timebase:clk_core \
	reset_ctrl:clk_core,clk_ref bufmgr:clk xbar:clk filter:clk mbist:clk
CELL_COUNT_BUILD := $(BUILD)/cell_count
CELL_COUNT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_COUNT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

.PHONY: cell-count
cell-count: ## synthesize each unit alone and list its cells against the plan's estimates
	@mkdir -p $(CELL_COUNT_BUILD)
	@cd $(ROOT) && sed -n 's/^-f //p' rtl/bombarral.f | xargs cat > $(CELL_COUNT_BUILD)/nested.f && \
	  { grep -v '^-f ' rtl/bombarral.f; cat $(CELL_COUNT_BUILD)/nested.f; } | awk '!seen[$$0]++' \
	  | grep -v 'rtl/chip/bombarral.sv' > $(CELL_COUNT_BUILD)/files.f
	@for entry in $(CELL_COUNT_UNITS); do \
	  unit=$${entry%%:*}; clocks=$${entry#*:}; \
	  mkdir -p $(CELL_COUNT_BUILD)/$$unit; \
	  for clock in $${clocks//,/ }; do echo "create_clock -name $$clock -period 8.51 [get_ports $$clock]"; done \
	    > $(CELL_COUNT_BUILD)/$$unit/unit.sdc; \
	  cd $(ROOT) && SYNTH_TOP=$$unit SYNTH_RTL="$$(tr '\n' ' ' < $(CELL_COUNT_BUILD)/files.f)" \
	    SYNTH_SDC=$(CELL_COUNT_BUILD)/$$unit/unit.sdc SYNTH_OUT=$(CELL_COUNT_BUILD)/$$unit \
	    SYNTH_THREADS=$(TOOL_THREADS) \
	    SYNTH_LIBERTY="$(CELL_COUNT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CELL_COUNT_SRAM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $(CELL_COUNT_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib $(CELL_COUNT_SRAM)/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib $(CELL_COUNT_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib" \
	    SYNTH_LEF="$(CELL_COUNT_PLATFORM)/lef/sg13g2_tech.lef $(CELL_COUNT_PLATFORM)/lef/sg13g2_stdcell.lef" \
	    SYNTH_DONT_USE="sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*" \
	    $(SYNTH_RUN) > $(CELL_COUNT_BUILD)/$$unit/synth.log 2>&1 \
	    || { tail -20 $(CELL_COUNT_BUILD)/$$unit/synth.log; exit 1; }; \
	  printf '%-12s %8s\n' $$unit "$$(awk '/^total/ {print $$2}' $(CELL_COUNT_BUILD)/$$unit/cell_count.rpt)"; \
	done | tee $(CELL_COUNT_BUILD)/units.rpt
