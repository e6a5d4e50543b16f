name,figure,value
idt_slice,bench_lookup_latency_cycles,6
idt_slice,bench_lookups_per_clock,1
idt_slice,bench_lookups_per_clock_updating,0.96875
idt_slice,bench_traffic_end_ns,10726.5
idt_slice,bench_traffic_start_ns,3529.5
idt_slice,cell_area_um2,3452.88
idt_slice,core_area_um2,17707.4
idt_slice,die_area_um2,18057.6
idt_slice,excepted_endpoints,0
idt_slice,exceptions,2
idt_slice,hold_slack_ns,0.005537
idt_slice,period_ns,1
idt_slice,power_mw,52.7271
idt_slice,setup_slack_ns,0.010623
idt_slice,synth_cells,16757
idt_slice,timed_endpoints,19126
idt_slice,wire_length_um,202456
idt_top,bench_cycles,25290
idt_top,bench_fill_pct,91.75
idt_top,bench_lookup_latency_cycles,6
idt_top,bench_lookups_per_clock,1
idt_top,bench_lookups_per_clock_updating,0.96875
idt_top,cell_area_um2,4499.33
idt_top,core_area_um2,263495
idt_top,die_area_um2,264637
idt_top,excepted_endpoints,576
idt_top,exceptions,14
idt_top,hold_slack_ns,0.01244
idt_top,max_delays_ns,1
idt_top,period_ns,1
idt_top,power_mw,439.456
idt_top,setup_slack_ns,-0.036669
idt_top,synth_cells,14697
idt_top,timed_endpoints,21992
idt_top,wire_length_um,1.12694e+06
