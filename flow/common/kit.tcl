set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit_corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set kit_flop_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set kit_macro_corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}

# the platform's copy of a view wins over the kit's, as at sign-off, except for Liberty: the platform's
# 512x64 view limits A_DOUT to 6.4e-14 pF, a slip for the kit's 0.064 pF that no repair can meet
proc kit_view {master kind {corner slow}} {
    set suffix [dict get {lef .lef gds .gds lib {}} $kind]
    set folders [list $::kit_platform $::kit_sram]
    if {$kind eq "lib"} {
        set suffix _[dict get $::kit_macro_corners $corner].lib
        set folders [list $::kit_sram $::kit_platform]
    }
    foreach folder $folders {
        set path $folder/$kind/$master$suffix
        if {[file exists $path]} {
            return $path
        }
    }
    error "no $kind view of $master"
}

proc kit_read_lef {macros} {
    read_lef $::kit_platform/lef/sg13g2_tech.lef
    read_lef $::kit_platform/lef/sg13g2_stdcell.lef
    foreach master $macros {
        read_lef [kit_view $master lef]
    }
}

proc kit_read_liberty {macros {corner slow}} {
    read_liberty $::kit_platform/lib/sg13g2_stdcell_[dict get $::kit_corners $corner].lib
    foreach master $macros {
        read_liberty [kit_view $master lib $corner]
    }
}

# tracks on the cell grid: 0.48 um across the 0.48 um site, 0.42 um up a 3.78 um row
proc kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# each corner's cells and macros under its own name, for repair and timing at several corners in one session
proc kit_read_corners {macros corners} {
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $::kit_platform/lib/sg13g2_stdcell_[dict get $::kit_corners $corner].lib
        foreach master $macros {
            read_liberty -corner $corner [kit_view $master lib $corner]
        }
    }
}

proc kit_parasitics {} {
    source $::kit_platform/setRC.tcl
}
