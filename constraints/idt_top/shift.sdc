# idt_top, scan shift mode (ps, fF)

# clk_core at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ring at the shift rate, still asynchronous to clk_core
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Crossings
# No chain mixes the clocks, so shift adds no crossing. The synchronized paths between the
# FIFO sides and the reset handshakes keep their functional bound of one core period and no
# hold check, because the two clocks have no fixed phase.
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

# Scan enable is held high here, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Port loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every clocked port gets 4.5 ns from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_* scan_in[17]}]
set ring_outputs [get_ports {ring_out_* scan_out[17]}]
set core_inputs [get_ports {scan_en ig*_valid ig*_hdr*}]
set core_outputs [get_ports {ig*_ready eg*}]
for {set chain 0} {$chain < 17} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 4500 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4500 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$ring_clock -max 4500 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4500 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs
