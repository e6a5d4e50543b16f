name,figure,value
idt_slice,bench_lookup_latency_cycles,6
idt_slice,bench_lookups_per_clock,1
idt_slice,bench_lookups_per_clock_updating,0.96875
idt_slice,bench_traffic_end_ns,10724.5
idt_slice,bench_traffic_start_ns,3525.5
idt_slice,cell_area_um2,3463.57
idt_slice,core_area_um2,17707.4
idt_slice,die_area_um2,18057.6
idt_slice,excepted_endpoints,0
idt_slice,exceptions,2
idt_slice,hold_slack_ns,0.001947
idt_slice,period_ns,1
idt_slice,power_mw,52.8613
idt_slice,setup_slack_ns,0.008826
idt_slice,synth_cells,16735
idt_slice,timed_endpoints,19126
idt_slice,wire_length_um,199757
