# idt_slice clock settings

# Clock wires are estimated on M5 (19 ohm/um), not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# Tree cells, all LVT
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
