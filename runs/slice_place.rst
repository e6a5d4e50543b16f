Slice placement
===============

Runs ``slice-place-stash24`` (commit 7506075) and ``slice-place-stash30``
(commit eda94bb): ``make place-idt_slice`` at 8 threads, synthesis to
placement in about 100 s.

The first floorplan used the plan's 180 um by 95 um outline. At a stash of
24 the placement held 2,754 um2 of cells and taps beside 5,618 um2 of macros,
49.9% of the core, so the width went to 172.5 um for 52%. The placed cell
count was 15,447 against the 24,000 estimated, so the stash depth went to its
bound of 30 and the width to 179.5 um.

=====================  ===============  ===============
Figure                 stash 24         stash 30
=====================  ===============  ===============
placed cells           15,447           17,186
taps and end caps      2,561            2,572
cell area (um2)        2,747            3,067
utilization            52.1%            52.0%
worst setup slack      +2.5 ps          +1.3 ps
TNS                    0                0
SLVT share             9.0%             8.7%
=====================  ===============  ===============

The worst paths are at the ports, not inside the slice::

  Startpoint: in_ready_reg (rising edge-triggered flip-flop clocked by clk_core)
  Endpoint: in_ready (output port clocked by clk_core)
                                 1.3   slack (MET)
  Startpoint: in_valid (input port clocked by clk_core)
  Endpoint: l0_key_reg[23] (rising edge-triggered flip-flop clocked by clk_core)
                                 5.1   slack (MET)

The scan flop's clock-to-output (about 140 ps at SS) takes most of the 220 ps
that the 750 ps output budget leaves, and ``in_valid`` enables the L0 capture
of about 160 registers within the 400 ps left after its 600 ps input budget.
The stash compare in L1 (``l0_key`` to ``l1_stash_payload``) had +71 ps at a
stash of 24. The macro address path has about 150 ps and the macro read path
into L2 about 570 ps.

Not checked yet: hold (the macros need 50 ps on every input; the plan is to
clock them about 60 ps early at the clock tree), the FF corner, congestion
and IR drop.
