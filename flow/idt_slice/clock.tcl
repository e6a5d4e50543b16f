# idt_slice clock settings

# Clock wires are estimated on M5 (19 ohm/um), not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
