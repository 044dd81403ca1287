# board timing figures of the pads, from OpenSTA sessions on sign-off's layout and SPEF of the chip's whole run
BOARD_TIMING_BUILD := $(BUILD)/board_timing
BOARD_TIMING_SIGNOFF ?= build/signoff/bombarral
# the constraints are read as committed here, and must be the files that sign-off's run read
BOARD_TIMING_COMMIT ?= HEAD
# folders that keep the run's copies of libraries rebuilt since, such as the partition's views in build/handoff/swcore
BOARD_TIMING_VIEWS ?=
BOARD_TIMING_JOBS ?= 4
BOARD_TIMING = python3 scripts/board_timing.py --signoff $(BOARD_TIMING_SIGNOFF) --commit $(BOARD_TIMING_COMMIT) \
  --jobs $(BOARD_TIMING_JOBS) \
  $(if $(BOARD_TIMING_VIEWS),--views $(BOARD_TIMING_VIEWS))
BOARD_TIMING_SESSIONS := $(BOARD_TIMING_BUILD)/sessions
BOARD_TIMING_FAULT := $(BOARD_TIMING_BUILD)/fault

# case, report it replaces, message: the script must fail on the planted report with the message
define board_timing_fault
	@rm -rf $(BOARD_TIMING_FAULT)/$(1) && mkdir -p $(BOARD_TIMING_FAULT)/$(1) \
	  && cp -r $(BOARD_TIMING_SESSIONS)/. $(BOARD_TIMING_FAULT)/$(1)/sessions \
	  && cp tests/cases/board_timing_$(1).rpt $(BOARD_TIMING_FAULT)/$(1)/sessions/$(2)
	@cd $(ROOT) && $(BOARD_TIMING) --reports $(BOARD_TIMING_FAULT)/$(1)/sessions --out $(BOARD_TIMING_FAULT)/$(1) \
	  > $(BOARD_TIMING_FAULT)/$(1).log 2>&1; status=$$?; grep '^FAIL' $(BOARD_TIMING_FAULT)/$(1).log; \
	  if test $$status -ne 0 && grep -qF -- '$(3)' $(BOARD_TIMING_FAULT)/$(1).log; then echo "fault seen: $(3)"; \
	  else echo "fault not seen: $(3)"; exit 1; fi
endef

.PHONY: board-timing board-timing-fault

board-timing: ## RMII, SPI and scan pad timing of the final layout against the board's limits, measured at each corner
	@mkdir -p $(BOARD_TIMING_BUILD)
	@cd $(ROOT) && $(BOARD_TIMING) --out $(BOARD_TIMING_BUILD) | tee $(BOARD_TIMING_BUILD)/board_timing.log; \
	  test $${PIPESTATUS[0]} -eq 0

board-timing-fault: ## board timing must fail on an RMII transmit path 3.5 ns late and on a receive report cut short
	@cd $(ROOT) && test -f $(BOARD_TIMING_SESSIONS)/done || $(BOARD_TIMING) --out $(BOARD_TIMING_BUILD) --sessions-only
	$(call board_timing_fault,late_transmit,func/slow_1p08V_125C/rmii_tx_valid.rpt,FAIL board timing: rmii_tx_valid: 13.472 ns in func at slow_1p08V_125C)
	$(call board_timing_fault,cut_receive,bist/fast_1p32V_m40C/rmii_rx_hold.rpt,rmii_rx_hold.rpt: the last path is cut short (no slack line))
