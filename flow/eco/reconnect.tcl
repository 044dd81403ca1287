# metal-only ECO on a routed database: reconnections between existing cells, then the touched nets routed again

# buffers, inverters and the hold repair's delay cells
proc eco_is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] \
        || [string match sg13g2_dlygate* $master]}]
}

proc eco_is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc eco_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# the end pins below an input pin, through buffers and inverters, each with the number of inverters on its way
proc eco_leaves {iterm {inversions 0}} {
    set inst [$iterm getInst]
    if {[eco_is_diode $inst]} {
        return {}
    }
    if {![eco_is_repeater $inst]} {
        return [list [list $iterm $inversions]]
    }
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        incr inversions
    }
    set net [[eco_output $inst] getNet]
    set leaves {}
    if {$net ne "NULL"} {
        foreach load [eco_loads $net] {
            lappend leaves {*}[eco_leaves $load $inversions]
        }
        if {[llength [$net getBTerms]]} {
            lappend leaves [list [$net getName] $inversions]
        }
    }
    return $leaves
}

proc eco_is_gate_enable {iterm} {
    return [expr {[string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]] \
        && [[$iterm getMTerm] getName] eq "SCE"}]
}

# a sub-tree serves only clock gates' test enables, each through an even number of inverters
proc eco_gates_only {iterm} {
    foreach leaf [eco_leaves $iterm] {
        lassign $leaf end inversions
        if {[string match *dbITerm* $end] == 0 || ![eco_is_gate_enable $end] || $inversions % 2} {
            return 0
        }
    }
    return 1
}

proc eco_pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc eco_move {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    utl::info ECO 1 "[eco_pin_name $iterm]: [$old getName] -> [$net getName]"
    return $old
}

# every clock gate of the block and the root each one's test enable is reached from
proc eco_gate_roots {} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm SCE]
        set net [$iterm getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![eco_is_repeater [$driver getInst]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
        dict lappend roots [$net getName] [$inst getName]
    }
    return $roots
}

# the touched nets lose their wires, and the incremental global route and the detailed router join them again
proc eco_reroute {nets route_layers adjustments drc_report iterations time_limit} {
    set_routing_layers -signal $route_layers -clock $route_layers
    foreach {layer adjustment} $adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -droute_end_iter $iterations -droute_time_limit $time_limit -verbose 1
}
