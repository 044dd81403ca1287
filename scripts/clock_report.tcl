source flow/swcore/setup.tcl

kit_read_corners $macros {slow fast}
read_db $::env(SWCORE_CLOCKED)
kit_parasitics
set core_period 8.51
set ::clock_tree_built 1
stage_read_constraints constraints/swcore_common.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set report [open $::env(SWCORE_CLOCK_REPORT) w]
set failures 0

proc line {text} {
    puts $::report $text
    puts $text
}

proc fail {text} {
    line "FAIL  $text"
    incr ::failures
}

# tree nets from the port down to the leaves, through buffers, delay cells and clock gates
set fanouts {}
set nets [list [[$block findBTerm clk_core] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [sta::is_clock [get_pins [[$iterm getInst] getName]/[[$output getMTerm] getName]]]} {
                lappend nets [$output getNet]
            }
        }
    }
    lappend fanouts [$net getName] $loads
}
set widest [lindex [lsort -integer -stride 2 -index 1 -decreasing $fanouts] 1]
line [format "tree nets %d, largest fanout %d" [expr {[llength $fanouts] / 2}] $widest]
dict for {net loads} $fanouts {
    if {$loads > $leaf_fanout} {
        fail "tree net $net drives $loads pins, over $leaf_fanout"
    }
}

# register leaves and SRAM clock pins
set register_pins [stage_register_clock_pins clk_core]
set sram_pins [stage_macro_pins $sram_clock_pins]
line "[llength $register_pins] register clock pins, [llength $sram_pins] SRAM clock pins"
if {![llength $register_pins] || ![llength $sram_pins]} {
    error "no register or SRAM clock pins to measure"
}

# the SRAM pins must hang on a branch of their own, since a pin on a register leaf net gets no offset
set register_nets {}
foreach pin $register_pins {
    dict set register_nets [get_full_name [get_nets -of_objects $pin]] 1
}
foreach pin $sram_pins {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {[dict exists $register_nets $net]} {
        fail "$pin shares the register leaf net $net"
    }
}

# the required offset may be given, as a pair of ns
if {[info exists ::env(SWCORE_SRAM_OFFSET)]} {
    set sram_offset_range $::env(SWCORE_SRAM_OFFSET)
}
lassign $sram_offset_range least most
line [format "%-6s %10s %10s %10s %10s %10s %10s %10s" corner insertion earliest latest skew sram_first sram_last offset]
foreach corner {slow fast} {
    set times [dict values [stage_clock_arrivals $register_pins clk_core $corner]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    set sram_times [dict values [stage_clock_arrivals [get_pins $sram_pins] clk_core $corner]]
    set sram_mean [expr {[tcl::mathop::+ {*}$sram_times] / [llength $sram_times]}]
    set offset [expr {$mean - $sram_mean}]
    line [format "%-6s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f" $corner $mean $early $late [expr {$late - $early}] \
        [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] $offset]
    if {$corner eq "slow" && ($offset < $least || $offset > $most)} {
        fail [format "SRAM offset %.3f ns at the slow corner, outside %.2f to %.2f ns" $offset $least $most]
    }
}
foreach corner {slow fast} {
    with_output_to_variable text {report_clock_skew -setup -scenes $corner -digits 3}
    line "report_clock_skew at the $corner corner:\n[string trim $text]"
}
close $report
if {$failures} {
    error "$failures clock tree checks failed"
}
puts "PASS  clock tree"
