# idt_top settings, by stage

# Synthesis
set synth_clock_ps 1000
set synth_black_boxes {idt_slice}

# Views of the routed slice, with the abstract's routing copy
set block_lefs {build/idt_top/idt_slice_routing.lef}
set block_libs {build/idt_slice/final/idt_slice_CORNER.lib}
set block_gds {build/idt_slice/final/idt_slice.gds}

# Floorplan
set channel_width 12.0
set core_margin 0.54
set slot_grid 0.192
set macro_halo 1.08
set row_min_width 2.16
set top_routing_layer M7
set supply_pin_layer M9
set pin_sides {west {clk_* rst_* ig* scan_*} south {eg*} north {ring_*}}

# The top's own scan chains: 0 to 15 run through the slices, 16 holds the clk_core flops and
# 17 the clk_ring flops.
set scan_chains {{scan_in[16] scan_out[16] clk_core} {scan_in[17] scan_out[17] clk_ring}}
set scan_band_height 8.0
set scan_port_buffer BUFx2_ASAP7_75t_L

# Placement
# The engine slot is about a quarter full. At 0.60 the placer packed the engine into a band
# 45 um tall whose vertical tracks overflowed in global route.
set place_density 0.35
# Repair can drop a buffer over the middle of a slice, 180 rows from the nearest channel.
set max_displacement {2000 250}

# Clock tree
# The slices stay on the tree, which balances them by the insertion delay of their views.
set macro_clock_pin ""

# Repair margins
# On the routed top of 03ef57d, extraction gave the two-pin nets above 20 fF a median of 1.1
# and a 90th percentile of 1.5 times their global-route wire capacitance (the dense buses on
# M7 over the slices), and some slews doubled (place10795/A: 309 ps at global route, 616 ps
# at sign-off). The final hold also fell 15 ps short of the flow's own figure. So the top
# repairs to wider margins than the slice, and clock.tcl raises the M7 capacitance. A hold
# margin of 25 ps took the tree stage past the resizer's buffer limit (6,538 hold buffers,
# RSZ-0060), most of them on scan-shift paths between gated groups that need about 90 ps.
set slew_margin 30
set cap_margin 20
set hold_margin 15

# Drop estimate before routing
# The slice's own sign-off run measured 52.86 mW at the workload (signoff-idt_slice-4). The
# top holds 2.5% of the 3% limit, and the slice 0.5%.
set slice_power_mw 53.0
set top_drop_pct 2.5

# Routing
# Over the slices only M7 is free, and the buses over column 0 row 3 take about half of it,
# so the top derates its layers less than the slice does.
set routing_adjustment 0.10

# Finishing
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ECO on extracted parasitics
# The routed top of 49ccc9d missed sign-off's slew limit on 32 pins (worst 0.356 ns at SS),
# where extraction lengthened what repair had met on global routes, and hold at SS by 12.1 ps.
# The ECO repairs slew and capacitance to 10% under the limits on the extracted wires, and
# hold to 10 ps, since flat timing read hold inside a block 4 to 6 ps worse than the block's
# own run did.
set eco_stage 1
# Only the changed nets are routed again, and repair may remove buffers.
set eco_reroute changed
set eco_buffer_removal 1
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 5
set eco_hold_margin 10

# The pin resets are timed by set_max_delay -ignore_clock_latency, not from the clock edge, so
# their models keep write_timing_model's checks (flow/liberty.tcl)
set view_kept_check_pins {rst_core_n rst_ring_n}
