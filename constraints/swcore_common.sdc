source /opt/signoff/sdc.tcl

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the timing views are written without drivers, which would count into every arc of the model
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# long nets get buffers before their slew reaches the library's 2.5 ns, and outputs leave with a
# sharper edge, since the chip level adds its own wire to the port unit
set_max_transition 1.0 [current_design]
set_max_transition 0.75 [all_outputs]

set outside [at_mean_arrival clk_core]
set input_max [expr {0.45 * $core_period}]
set output_max [expr {0.45 * $core_period}]
set input_min 0.1
set output_min 0.0

# resets and test
set_input_delay {*}$outside -max $input_max [get_ports {rst_core_n rst_switch_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {rst_core_n rst_switch_n test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]

# ingress
set_input_delay {*}$outside -max $input_max [get_ports {igr?_valid igr?_data[*] igr?_sof igr?_eof igr?_bytes[*] igr?_error igr?_class_valid igr?_kind[*] igr?_appid[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {igr?_valid igr?_data[*] igr?_sof igr?_eof igr?_bytes[*] igr?_error igr?_class_valid igr?_kind[*] igr?_appid[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {igr_ready igr?_drop igr?_stamp igr?_tag[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {igr_ready igr?_drop igr?_stamp igr?_tag[*]}]

# egress
set_input_delay {*}$outside -max $input_max [get_ports {egr?_req}]
set_input_delay {*}$outside -min $input_min [get_ports {egr?_req}]
set_output_delay {*}$outside -max $output_max [get_ports {egr?_valid egr?_data[*] egr?_sof egr?_eof egr?_bytes[*] egr?_error egr?_stamp egr?_tag[*] egr?_waited}]
set_output_delay {*}$outside -min $output_min [get_ports {egr?_valid egr?_data[*] egr?_sof egr?_eof egr?_bytes[*] egr?_error egr?_stamp egr?_tag[*] egr?_waited}]

# register bus
set_input_delay {*}$outside -max $input_max [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {reg_done reg_rdata[*] reg_refused}]
set_output_delay {*}$outside -min $output_min [get_ports {reg_done reg_rdata[*] reg_refused}]

# memory test
set_input_delay {*}$outside -max $input_max [get_ports {bist_start}]
set_input_delay {*}$outside -min $input_min [get_ports {bist_start}]
set_output_delay {*}$outside -max $output_max [get_ports {bist_busy bist_done bist_fail}]
set_output_delay {*}$outside -min $output_min [get_ports {bist_busy bist_done bist_fail}]
