# idt_slice settings that only the ECO stage reads

# L0's registers sit between the ingress, where in_valid selects L0's key and arrives 700 ps
# into the cycle, and the hash and stash compare that the key feeds. On the slice of fe321e8
# after its ECO (slice-eco-7b) the ingress into l0_key missed by 4.6 ps and the paths out of
# it kept 18.5 ps, with L0's registers clocked at 328.0 ps against the reference register's
# 344.4. With the buffer in front of L0's clock gate and the one after it in RVT, the same
# database read 346.2 ps, +10.8 ps on the ingress and +0.2 ps on the paths out, which
# setup repair can lift by swapping Vt (the ingress is already SLVT); hold on in_hdr into
# L0 went from +5.0 to -0.6 ps at FF, which the port branch repair takes.
set eco_slow_clock_gates {u_gate_l0.u_cell}

# The shift mode gives every input a minimum delay of 0, where the functional SDC gives
# scan_in 20 ps for the top's shortest wire, so the scan inputs' hold is repaired at 0 too.
set eco_shift_hold_ports {scan_in*}

# The slice's ECO routes the whole block again from its guides, which moves the extracted
# slack of the paths that setup repair has just met: on the slice of 27d3b2a (slice-eco-12)
# repair ended at +6.0 ps on its estimates and the rerouted block read -2.0 ps at SS
# (l0_key_reg[34] to l1_stash_payload_reg[17], a fan-out of 31 on a long wire). Setup repair
# therefore aims 15 ps above zero; the hold repairs keep their 5 ps floor, so that no port
# branch loses its hold buffer to the wider aim.
set eco_setup_target 15
