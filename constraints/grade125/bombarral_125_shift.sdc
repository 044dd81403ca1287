# the 125 MHz grade: release 1.2's shift constraints, with rst_n bounded to the grade's core period, 8.0 ns
# clocks: the core clock pad shifts every chain, through the test clock multiplexers for the RMII and SPI registers
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# test_mode high selects clk_core at u_refmux and u_sckmux and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

source constraints/bombarral_board.sdc

# tester: inputs settle within a quarter period of the core clock's edge at its pad, outputs are strobed a quarter
# period before the next edge
set_input_delay -clock clk_core -max 10.0 [get_ports {scan_in[*] scan_en}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay -clock clk_core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {scan_out[*]}]
set_input_delay -clock clk_core -max 0.0 [get_ports test_mode]
set_input_delay -clock clk_core -min 0.0 [get_ports test_mode]

# For capture cycles between shifts the tester changes the functional inputs half a period after the clock's
# rising edge at its pad, while the clock is low, and they settle within a quarter period; with the edge itself,
# hold behind the 6 ns tree would have cost each RMII input more delay than its func set-up leaves.
set functional_inputs [get_ports {rmii_rxd[*] rmii_crs_dv[*] rmii_rx_er[*] spi_mosi spi_cs_n}]
set functional_outputs [get_ports {rmii_txd[*] rmii_tx_en[*] spi_miso irq}]
set_input_delay -clock clk_core -max 30.0 $functional_inputs
set_input_delay -clock clk_core -min 20.0 $functional_inputs
# the functional outputs are strobed a tenth of the period before the next rising edge, since MISO leaves on the
# falling one
set_output_delay -clock clk_core -max 4.0 $functional_outputs
set_output_delay -clock clk_core -min 0.0 $functional_outputs

# rst_n reaches the registers directly with the synchronizers bypassed; it is asynchronous, bounded to one core period
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous reset input
set_false_path -hold -from [get_ports rst_n]
