# Detailed routing stage
set design $::env(DESIGN)
set out_dir build/$design
source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/lib/route.tcl
source flow/$design/setup.tcl

# The router alone takes the machine: the slice's first pass costs about three hours of CPU
# (slice-route-6). Its result depends on the thread count, so the count stays fixed.
set_thread_count 12
read_platform {SS FF} $block_lefs $block_libs
read_db $out_dir/5_grt.odb

detailed_route -output_drc $out_dir/5_route_drc.rpt -output_maze $out_dir/5_route_maze.log -verbose 1
write_db $out_dir/5_route.odb

# Antennas and the router's own count
check_antennas -report_file $out_dir/5_route_antennas.txt
report_router_violations $out_dir/5_route_drc.rpt $out_dir/5_route_drc_count.txt
