# Clock tree stage: tree, macro clocks, then setup repair at SS and hold repair at FF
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
read_db $out_dir/3_place.odb
set stage_before [object_names]
read_constraints constraints/$design/func.sdc
free_scan_enable
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
source flow/$design/clock.tcl
estimate_parasitics -placement

# Tree
# A block with memories takes their clock pins off the tree and hangs them on it afterwards.
# A block of hardened blocks leaves them on it, so that the tree allows for their own
# insertion delay.
set macro_clocks [expr {$macro_clock_pin ne "" ? [detach_macro_clocks $macro_clock_pin] : {}}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$clock_balance_buffer ne ""} {
    balance_clock_gates $clock_balance_buffer $clock_root_buffer
    estimate_parasitics -placement
}

# Macro clocks, timed against the registers' mean arrival at SS
if {[llength $macro_clocks]} {
    set macro_clock_target [expr {[mean_clock_arrival clk_core SS] - $macro_clock_lead}]
    attach_macro_clocks [macro_clock_groups $macro_clocks] $macro_clock_buffer $macro_clock_target \
        $macro_clock_buffer_delay $macro_clock_reach
}
detailed_placement -max_displacement $max_displacement

# Port budgets count from the mean clock arrival, which the SDC finds only on a built tree,
# so it is read again now.
set ::clock_tree_built 1
read_constraints constraints/$design/func.sdc
free_scan_enable
estimate_parasitics -placement
report_clock_figures $out_dir/4_cts_clock_before_repair.txt

# Setup, then hold with a margin for the difference to extracted and flat timing
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
repair_hold $hold_margin $setup_margin
detailed_placement -max_displacement $max_displacement
optimize_mirroring
estimate_parasitics -placement

# What the stage added gets names that do not depend on the order of the repairs
stage_names $stage_before cts

# Checks and reports
check_placement -verbose
global_connect
require_clean_setup $out_dir/4_cts_check_setup.txt
require_legal_macros
require_supply_pins_on_nets
report_figures $out_dir/4_cts_figures.txt
report_clock_figures $out_dir/4_cts_clock.txt
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out_dir/4_cts_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $out_dir/4_cts_paths.txt
write_db $out_dir/4_cts.odb
