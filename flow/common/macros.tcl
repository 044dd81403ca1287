proc macros_of {master {pattern .*}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command macro_compare $found]
}

proc macro_compare {a b} {
    string compare [$a getName] [$b getName]
}

# the instance among insts whose hierarchical name holds word followed by index
proc macro_by_index {insts word index} {
    set found [lsearch -all -inline -regexp [lmap inst $insts {$inst getName}] "${word}${index}(\[^0-9\]|$)"]
    if {[llength $found] != 1} {
        error "expected one $word$index among [llength $insts] macros, found [llength $found]"
    }
    foreach inst $insts {
        if {[$inst getName] eq [lindex $found 0]} {
            return $inst
        }
    }
}

proc macro_size {inst orient} {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {$orient in {R90 R270 MXR90 MYR90}} {
        return [list $height $width]
    }
    return [list $width $height]
}

# lower left corner on the site grid in x and on the row grid in y
proc macro_place {inst x y orient} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set site_width [ord::dbu_to_microns [$site getWidth]]
    set row_height [ord::dbu_to_microns [$site getHeight]]
    set origin [$row getOrigin]
    set x0 [ord::dbu_to_microns [lindex $origin 0]]
    set y0 [ord::dbu_to_microns [lindex $origin 1]]
    set x [expr {$x0 + round(($x - $x0) / $site_width) * $site_width}]
    set y [expr {$y0 + round(($y - $y0) / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return [list $x $y]
}

# placement keep-out of margin um around each macro
proc macro_keepouts {insts margin} {
    set block [ord::get_db_block]
    set gap [ord::microns_to_dbu $margin]
    foreach inst $insts {
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
            [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]
    }
}

# Metal5 straps across the upright Metal4 supply pins of the masters' unturned instances, tied up to the core
# grid on TopMetal1; in R90 or R270 the pins run along the straps and need a grid of their own
proc sram_grid {name masters pitch} {
    define_pdn_grid -macro -name $name -cells [lmap master $masters {string cat ^ $master $}] -orient {R0 R180 MX MY} \
        -grid_over_boundary -halo {1 1}
    add_pdn_stripe -grid $name -layer Metal5 -width 2.2 -pitch $pitch -offset [expr {$pitch / 2.0}] -snap_to_grid
    add_pdn_connect -grid $name -layers {Metal4 Metal5}
    add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}
