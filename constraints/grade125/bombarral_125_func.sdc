# the 125 MHz grade: release 1.2's functional constraints with clk_core at 8.0 ns and every bound of one core period at 8.0 ns
# clocks
create_clock -name clk_core -period 8.0 [get_ports clk_core]
create_clock -name clk_ref -period 20.0 [get_ports clk_ref]
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]
set_clock_uncertainty -setup 0.25 [get_clocks {clk_core spi_sck}]
set_clock_uncertainty -setup 0.6 [get_clocks clk_ref]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_ref spi_sck}]

# test_mode low selects clk_ref and spi_sck at the test clock multiplexers and the synchronized resets
set_case_analysis 0 [get_ports test_mode]
# no scan shift in normal operation
set_case_analysis 0 [get_ports scan_en]

source constraints/bombarral_board.sdc

# the board's budgets count from each clock's edge at its pad, so the trees' insertion delay is part of every port path
# RMII receive: valid from 4 ns before to 2 ns after the clk_ref edge at the pads
set rmii_inputs [get_ports {rmii_rxd[*] rmii_crs_dv[*] rmii_rx_er[*]}]
set_input_delay -clock clk_ref -max 16.0 $rmii_inputs
set_input_delay -clock clk_ref -min 2.0 $rmii_inputs

# RMII transmit: valid 12 ns after the clk_ref edge at the pads, held 2 ns
set rmii_outputs [get_ports {rmii_txd[*] rmii_tx_en[*]}]
set_output_delay -clock clk_ref -max 8.0 $rmii_outputs
set_output_delay -clock clk_ref -min -2.0 $rmii_outputs

# SPI mode 0: select and MOSI held 10 ns around the rising SCK edge, MISO valid 40 ns after the falling one
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -max 90.0 $spi_inputs
set_input_delay -clock spi_sck -min 10.0 $spi_inputs
set_output_delay -clock spi_sck -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]
# the select also clears the falling-edge shift-out register; released 10 ns before a rising SCK edge, it first
# meets the falling edge half a period after that one, so recovery counts to the second falling edge
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sck]
# removal of that clear is then checked against the falling edge before the release, half a period earlier
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sck]

# the select also releases the SPI reset through u_reset.u_select_sync on clk_core. Its bound there counts from
# the SCK edge that the host's select timing refers to: the 90 ns board delay above plus 8.0 ns, one core period,
# for the pad and the wire to the synchronizer's first stage
set_max_delay 98.0 -ignore_clock_latency -from [get_clocks spi_sck] -through [get_ports spi_cs_n] \
    -to [get_pins {u_reset.u_select_sync.stage1*/D}]
# no hold check on the asynchronous select at its synchronizer
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk_core]

# the host takes the interrupt without a clock of the chip's, so it is timed from the core clock edge
set_output_delay -clock clk_core -max 0.0 [get_ports irq]
set_output_delay -clock clk_core -min 0.0 [get_ports irq]

# scan pins are strapped on the board in normal operation and timed from the core clock edge
set_input_delay -clock clk_core -max 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay -clock clk_core -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay -clock clk_core -max 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {scan_out[*]}]

# the asynchronous FIFOs and the SPI register window pass Gray pointers and held words through synchronizers, bounded to one core period
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {clk_ref spi_sck}] -to [get_clocks clk_core]
# the synchronizers take no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks {clk_ref spi_sck}] -to [get_clocks clk_core]
# the same crossings from the core side, bounded to one core period
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_ref spi_sck}]
# the synchronizers take no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_ref spi_sck}]

# rst_n is asynchronous and enters each domain through its reset synchronizer, bounded to one core period
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous reset input
set_false_path -hold -from [get_ports rst_n]
