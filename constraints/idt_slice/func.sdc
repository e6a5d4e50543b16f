# idt_slice, functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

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
# The macro has only a typical Liberty view, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# Ingress (west): 400 ps outside the top plus up to 300 ps of top wire, which the slices in
# column 1 need to cross column 0. in_ready goes back the same way and gets the egress budget,
# 500 ps outside and up to 250 ps of wire.
set ingress [get_ports {in_valid in_hdr*}]
set_input_delay {*}$core_clock -max 700 $ingress
set_input_delay {*}$core_clock -min 0 $ingress
set_output_delay {*}$core_clock -max 750 [get_ports in_ready]
set_output_delay {*}$core_clock -min 0 [get_ports in_ready]

# Egress (south): up to 250 ps of top wire ahead of the 500 ps outside
set egress [get_ports {out_valid out_hdr* out_miss out_perr}]
set_output_delay {*}$core_clock -max 750 $egress
set_output_delay {*}$core_clock -min 0 $egress

# Update port (north), registered at both ends
set update_in [get_ports {upd_valid upd_op* upd_way upd_bucket* upd_slot upd_index* upd_data*}]
set update_out [get_ports {upd_ready upd_rsp_valid upd_rsp_data*}]
set_input_delay {*}$core_clock -max 500 $update_in
set_input_delay {*}$core_clock -min 0 $update_in
set_output_delay {*}$core_clock -max 500 $update_out
set_output_delay {*}$core_clock -min 0 $update_out

# Reset, synchronous from the top's reset pipeline
set_input_delay {*}$core_clock -max 500 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# Scan. The chains enter and leave through the top's west scan ports, so their budgets carry
# the top's wire as the ingress and egress do: 400 ps outside plus up to 300 ps of wire in,
# 500 ps plus up to 250 ps out. The shortest top wire to a slice's scan_in takes 27 ps at FF
# (top-grt-5), so 20 ps of it is the minimum; with 0, hold repair padded slice 1's scan_in[1]
# with 234 ps of buffers that the top's long wire to it could not spare.
set_input_delay {*}$core_clock -max 400 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$core_clock -max 700 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 20 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 750 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
