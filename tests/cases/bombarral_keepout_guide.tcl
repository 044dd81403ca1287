# planted fault: a route guide of one net on Metal3 across the middle of the keep-out, which the route check must refuse
source flow/bombarral/keepout.tcl
read_db $::env(BOMBARRAL_BUILD)/route.odb
set block [ord::get_db_block]

set net [[[$block findInst u_pad_spi_mosi.u_cell] findITerm p2c] getNet]
set layer [[ord::get_db_tech] findLayer Metal3]
set middle [ord::microns_to_dbu 2215.0]
set box [odb::Rect [ord::microns_to_dbu 2050.0] $middle [ord::microns_to_dbu 2380.0] [expr {$middle + [ord::microns_to_dbu 7.2]}]]
odb::dbGuide_create $net $layer $layer $box 0
check_keepout
