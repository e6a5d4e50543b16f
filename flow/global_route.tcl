# Global routing stage: routing, repair on global-route parasitics, antennas
set design $::env(DESIGN)
set out_dir build/$design
source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/lib/checks.tcl
source flow/lib/route.tcl
source flow/$design/setup.tcl
default_settings

set_thread_count 6
read_platform {SS FF} $block_lefs $block_libs
read_db $out_dir/4_cts.odb
set stage_before [object_names]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints constraints/$design/func.sdc
free_scan_enable
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
source flow/$design/clock.tcl

# Routing
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
global_route -congestion_iterations 50 -congestion_report_file $out_dir/5_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# when it is read, so it is read again on the global routes' parasitics.
read_constraints constraints/$design/func.sdc
free_scan_enable
report_clock_figures $out_dir/5_grt_clock_before_repair.txt

# Repair on global-route parasitics. The second round takes up the paths that the first
# round's new routes made slower.
repair_global_routed $hold_margin $max_displacement
repair_global_routed $hold_margin $max_displacement

# Antennas
repair_antennas
check_antennas -report_file $out_dir/5_grt_antennas.txt

# What the stage added gets names that do not depend on the order of the repairs
stage_names $stage_before grt

# Checks and reports
estimate_parasitics -global_routing
check_placement -verbose
global_connect
require_clean_setup $out_dir/5_grt_check_setup.txt
require_supply_pins_on_nets
report_figures $out_dir/5_grt_figures.txt
report_clock_figures $out_dir/5_grt_clock.txt
report_route_paths $out_dir/5_grt_paths.txt
write_db $out_dir/5_grt.odb
