# idt_slice, scan shift mode (ps, fF)

# clk_core at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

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
# The macro has only a typical Liberty view, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Every port gets 4.5 ns from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core_clock -max 4500 $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max 4500 [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]
