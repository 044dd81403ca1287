set build $::env(SWCORE_BUILD)
set_thread_count $::env(SWCORE_THREADS)

foreach part {kit stage macros scan} {
    source flow/common/$part.tcl
}

set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set way_master RM_IHPSG13_1P_512x32_c2_bm_bist
set link_master RM_IHPSG13_2P_256x16_c2_bm_bist
set macros [list $bank_master $way_master $link_master]

# floorplan
set grid_step 30.24
set edge_margin 7.56
set rail_inset 0.96
# one row clear of the top and bottom edges, so that the grid's via stacks on the outer rails miss the pins there
set row_inset 3.78
set track_share 0.6
set vertical_tracks_per_um [expr {2 / 0.48}]
set horizontal_tracks_per_um [expr {2 / 0.42}]
set filter_channel 100.0
# the band beside bank 3 carries more north-south wires than the band beside bank 1
set group_offset 100.0
set macro_keepout 5.0
set pin_slack 5.0
set partition_side 1421.28
set cell_growth 0.15
set logic_density 0.65
set signal_layers Metal2-Metal5
set mouths {
    west  {left   horizontal {igr0_* egr0_* igr1_* egr1_* scan_in* scan_out*}}
    south {bottom vertical   {igr2_* egr2_* igr3_* egr3_* rst_core_n rst_switch_n test_mode scan_en igr_ready}}
    east  {right  horizontal {igr4_* egr4_* igr5_* egr5_*}}
    north {top    vertical   {igr6_* egr6_* igr7_* egr7_* clk_core reg_* bist_*}}
}

# power
set rail_pitch 75.6
set strap_width 2.2
set sram_strap_pitch 20.0
set turned_orients {R90 R270 MXR90 MYR90}

# placement
set place_density 0.6
# of the draws 1 to 9, the one with the least overflow at global route
set place_seed 8
set port_depth 100.0
set channel_exit 40.0
set mux_padding 6
set scan_chains 2
set scan_band 40.0
set scan_twins $kit_flop_twins

# clock tree
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer sg13g2_buf_16
set tree_delay_buffer sg13g2_buf_2
set leaf_fanout 8
set leaf_diameter 100.0
# no skew on purpose, so that timing repair keeps the tree as built
set tree_skew 0
set sram_clock_pins {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}
set sram_offset 0.65
set sram_offset_range {0.5 0.8}
set repair_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}
set hold_margin 0.03
set sram_hold_margin 0.1

# repair has one hold margin, so the SRAM clock pins get the constraints' 0.05 ns of hold uncertainty and the
# difference between the two margins on top
set sram_hold_uncertainty [expr {0.05 + $sram_hold_margin - $hold_margin}]

# global route
set route_layers Metal2-Metal5
# slew and load kept 10% under their limits on the routes' estimates, which sign-off's extraction exceeds
set slew_margin 10
set cap_margin 10
# Metal2 and Metal3 keep a reserve for the ways into the pins; the upper layers, which reach no cell pin, keep 5%
set layer_adjustments {Metal2 0.5 Metal3 0.35 Metal4 0.05 Metal5 0.05}

# detailed route
# The cut capacity keeps half of Metal2 and a third of Metal3 for the ways into the pins, so one or two tracks
# over it on an edge that still has free tracks are left to the detailed router. The present netlist leaves
# about 200 such edges in the bands beside way 1 and at the port mouths, and the router clears them
set detail_overflow_limit 250
set detail_setup_floor -0.1
set detail_hold_floor -0.05
set detail_iterations 64
set detail_time_limit 2700
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
