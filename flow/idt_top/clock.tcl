# idt_top settings that every stage reads after its constraints and the platform's RC

# M7 capacitance raised by the ratio that extraction gave the longest top nets (1.2)
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.176

# Clock wires are estimated on M7, the layer that carries them over the slices to rows 3 to 5.
set_wire_rc -clock -layer M7

# Tree cells, all LVT
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_tree_options {-sink_clustering_enable -repair_clock_nets}
