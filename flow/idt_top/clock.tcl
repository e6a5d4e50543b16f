# idt_top clock settings

# Clock wires are estimated on M7, the layer that carries them over the slices to rows 3 to 5.
set_wire_rc -clock -layer M7
