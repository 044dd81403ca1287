add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $rail_pitch -offset [expr {$rail_pitch / 2}]

# The turned macros' supply pins run east-west, along Metal5, and join the TopMetal1 straps through via stacks.
# Their short pins at the pin edge can lie between two straps of their net: each such group gets one strap more
# through the span that its pins share. Straps of VSS start half a pitch into the core and VDD follow half a pitch on
set block [ord::get_db_block]
set spans {}
if {$grid_joins_turned} {
    set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
    set strap_phase {VSS 0.5 VDD 1.0}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst getOrient] ni $turned_orients} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [[$iterm getNet] getName]
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                set low [expr {[ord::dbu_to_microns [$rect xMin]] + $strap_width / 2}]
                set high [expr {[ord::dbu_to_microns [$rect xMax]] - $strap_width / 2}]
                set first [expr {$core_x + (ceil(($low - $core_x) / $rail_pitch - [dict get $strap_phase $net]) + [dict get $strap_phase $net]) * $rail_pitch}]
                if {$first <= $high} continue
                set key [list [$inst getName] $net]
                if {[dict exists $spans $key]} {
                    lassign [dict get $spans $key] span_low span_high
                    set low [expr {max($low, $span_low)}]
                    set high [expr {min($high, $span_high)}]
                }
                dict set spans $key [list $low $high]
            }
        }
    }
    dict for {key span} $spans {
        lassign $key name net
        lassign $span low high
        if {$low > $high} {
            error "the supply pins of $net on $name that miss the straps share no span"
        }
        set centre [expr {$core_x + round(($low + $high) / 2 * 100 - $core_x * 100) / 100.0}]
        puts [format "extra %s strap at x %.2f um for %s" $net $centre $name]
        add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $rail_pitch -offset [format %.2f [expr {$centre - $core_x}]] \
            -number_of_straps 1 -nets $net
    }
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

sram_grid sram_upright $macros $sram_strap_pitch

# Placement sees the grid that it was tuned on, with Metal5 straps that join the turned pins only where they
# happen to lie on one: the via stacks of the joined grid on the signal layers move every cell
define_pdn_grid -macro -name sram_turned -cells [lmap master $macros {string cat ^ $master $}] -orient $turned_orients \
    -grid_over_boundary -halo {1 1}
if {$grid_joins_turned} {
    add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
} else {
    add_pdn_stripe -grid sram_turned -layer Metal5 -width $strap_width -pitch $sram_strap_pitch \
        -offset [expr {$sram_strap_pitch / 2.0}] -snap_to_grid
    add_pdn_connect -grid sram_turned -layers {Metal4 Metal5}
    add_pdn_connect -grid sram_turned -layers {Metal5 TopMetal1}
}

pdngen
