source flow/swcore/setup.tcl

kit_read_lef $macros
read_def $build/placed.def
save_image -width 1600 $build/placed.png

# a small copy for the run records
save_image -width 560 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Tracks/* false} $build/placed_small.png
