source flow/swcore/setup.tcl

kit_read_lef $macros
read_def $build/placed.def
save_image -width 1600 $build/placed.png
