# A small picture of a placed block, without the supply straps
set design $::env(DESIGN)
source flow/lib/platform.tcl
source flow/$design/setup.tcl
read_platform SS $block_lefs $block_libs
read_db build/$design/3_place.odb

save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
