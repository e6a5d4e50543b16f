# idt_top, functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ring, asynchronous to clk_core
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Crossings
# The clocks meet only in the two crossing FIFOs and the reset handshakes, behind two-register
# synchronizers. Every crossing path keeps a bound of one core period, so that the bits of a
# Gray pointer and the FIFO word it guards settle within one sampling cycle. The hold check goes,
# because the two clocks have no fixed phase.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Reset pins
# Both resets are asynchronous at the pins and sampled by their own synchronizers, so they get
# the same bound as a crossing and no hold check. The zero input delay names the clock of each
# synchronizer, so that the bound has a start.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Scan enable is held low here, so only the functional paths through the scan flops are timed.
set_case_analysis 0 [get_ports scan_en]

# Port loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# Ingress (west)
set ingress [get_ports {ig*_valid ig*_hdr*}]
set_input_delay {*}$core_clock -max 400 $ingress
set_input_delay {*}$core_clock -min 0 $ingress
set_output_delay {*}$core_clock -max 500 [get_ports ig*_ready]
set_output_delay {*}$core_clock -min 0 [get_ports ig*_ready]

# Egress (south)
set_output_delay {*}$core_clock -max 500 [get_ports eg*]
set_output_delay {*}$core_clock -min 0 [get_ports eg*]

# Ring (north)
set_input_delay {*}$ring_clock -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# Scan: chains 0 to 15 run through the slices and chain 16 through the top's clk_core flops,
# all on clk_core. Chain 17 holds the clk_ring flops.
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 400 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 500 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max 400 [get_ports {scan_in[17]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$ring_clock -max 500 [get_ports {scan_out[17]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[17]}]
