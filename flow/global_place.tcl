# Global placement stage, the end of the CI flow
set design $::env(DESIGN)
set out_dir build/$design
source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/$design/setup.tcl

set_thread_count 8
read_platform SS $block_lefs $block_libs
read_db $out_dir/2_floorplan.odb
read_constraints constraints/$design/func.sdc
free_scan_enable
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
source flow/$design/clock.tcl

global_placement -density $place_density -timing_driven
estimate_parasitics -placement

# Checks and reports
global_connect
require_clean_setup $out_dir/3_gpl_check_setup.txt
require_legal_macros
require_supply_pins_on_nets
report_figures $out_dir/3_gpl_figures.txt
write_db $out_dir/3_gpl.odb
