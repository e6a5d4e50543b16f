Switch integration
==================

The switch takes Kangaroo-IDT as one hard block, ``idt_top``, an L-shaped
macro built in ASAP7 for 1.0 GHz at SS. Inside it stand eight copies of the
hardened slice ``idt_slice``, one for each host port, and the top's own
logic (the table-maintenance engine, the register ring node, the crossings
and the clock, reset and scan roots) in the slot at the inner corner of the
L. The top's pins connect straight to the slices, with no register between.

This note gives what the switch needs to place, feed, time and test the
block, from the built design. Each figure names the run it comes from (see
``runs/runs.rst``). The last whole run is ``signoff-idt_slice-4`` and
``signoff-idt_top-2``, both on commit 49ccc9d. The slice has since been
rebuilt on a 190.08 x 95 um outline, signed off at 63e5450
(``signoff-idt_slice-8``), and built again from an empty ``build/`` on a new
machine with the same stage inputs, which is signed off too
(``signoff-idt_slice-9``, slice content of a3fbfb5); the figures of the
slice below are of that build where they name it. The top is not signed
off: its last whole sign-off run (``signoff-idt_top-2``) failed setup,
hold, slew, unbuffered ports and static drop. The top rebuilt on the
signed-off slice with the fixes of those findings and a resistance-aware
global route (the ``-20`` rows) is routed, repaired on its own extraction
and finished (``top-final-20``, run from 9c3fc02). Sign-off without the DRC
(``signoff-idt_top-4``) reads setup -7.7 ps at SS on 3 endpoints of top
logic, hold +11.9 ps at FF, slew 0.329 ns on 2 pins and 14 router markers
(4 of them shorts to the rails, which LVS fails); its static drop and every
port, clock, constraint and structure check pass, and its DRC passes on the
542 windows that the tool samples (``signoff-idt_top-4-drc``). Its open items are
listed at the end.


Outline and notch
-----------------

The top is an L. Its bounding box is 404.514 um by 654.21 um (264,637 um2,
the die area of ``signoff-idt_top-2``), and its north-east corner is cut
away for the switch's port routing table. The L itself covers 203,356 um2.
Going round the outline from the origin:

========  ===========  ===========
Corner    x (um)       y (um)
========  ===========  ===========
1         0            0
2         404.514      0
3         404.514      332.736
4         213.888      332.736
5         213.888      654.21
6         0            654.21
========  ===========  ===========

The notch is therefore 190.626 um wide and 321.474 um tall. The core stands
0.54 um in from every edge. The outline comes from the top's floorplan script,
which derives it from the slice's abstract (190.08 um by 95 um) and 12 um
channels. The coordinates come from the top's floorplan stage on the top scripts
of 49ccc9d, which have not changed since, and its bounding box matches the
recorded die area.

Inside, the top is a grid of slice-sized slots, two columns by six rows,
with column 1 holding rows 0 to 2 only. All slices are placed R0.

=========  ======  ===  ==========  ==========
Instance   Column  Row  x (um)      y (um)
=========  ======  ===  ==========  ==========
u_slice0   0       0    11.904      11.904
u_slice1   1       0    213.888     11.904
u_slice2   0       1    11.904      118.848
u_slice3   1       1    213.888     118.848
u_slice4   1       2    213.888     225.792
u_slice5   0       3    11.904      332.736
u_slice6   0       4    11.904      439.680
u_slice7   0       5    11.904      546.624
=========  ======  ===  ==========  ==========

Column 0 row 2 (x 11.904, y 225.792) holds the top's own logic.

LEF has no way to give a rectilinear outline other than by its
obstructions, and the ASAP7 technology LEF defines no overlap layer. The
hand-off abstract therefore keeps ``SIZE 404.514 BY 654.21`` and obstructs
only the L on every layer, from the implants to M9 and the pad layer. The
notch is free on every layer. A placer that checks macro overlap by the
bounding box must be told that the port routing table may overlap the top's
box in the notch. The final database holds the L itself as its die area.

Pins
----

Signal pins are on M6 on the west edge and on M7 on the north and south
edges. A west pin is 0.256 um deep and 0.032 um wide, and a north or south
pin 0.032 um wide and 0.256 um deep. No pin stands on the two edges of the
notch. Each slice's ingress enters in its own row and its egress leaves
under its own column, so a port's pins lie close to its slice.

=================================  =====  =====  ===============================
Pins                               Edge   Layer  Span (um)
=================================  =====  =====  ===============================
``ig0_*``                          west   M6     y 33.728 to 78.816
``ig1_*``                          west   M6     y 79.040 to 95.584
``ig2_*``                          west   M6     y 140.672 to 185.760
``ig3_*``                          west   M6     y 185.984 to 202.528
``ig4_*``, clocks, resets, scan    west   M6     y 225.920 to 320.672
``ig5_*``                          west   M6     y 354.560 to 400.096
``ig6_*``                          west   M6     y 461.504 to 507.040
``ig7_*``                          west   M6     y 568.448 to 613.984
egress of slices 0, 2, 5, 6, 7     south  M7     x 38.144 to 130.080
egress of slices 1, 3, 4           south  M7     x 240.128 to 322.848
``ring_*``                         north  M7     x 106.944 to 123.488
``VDD``, ``VSS``                   top    M9     straps over the L, see below
=================================  =====  =====  ===============================

Slices 1 and 3 sit in column 1, behind column 0, and their ingress turns
east in the channel above their row, so their pins take the top of the row
and the channel beside it. The row of the engine slot carries the ingress of
slice 4 together with ``clk_core`` (y 225.920), ``clk_ring`` (y 273.344),
``rst_core_n`` (y 273.472), ``rst_ring_n`` (y 273.600) and the 37 scan pins.
The egress pins of the slices in one column interleave along that column's
south edge.

The spans are from the top's floorplan stage on the scripts of 49ccc9d, the
same run as the outline. The pins do not move after the floorplan.

Bumps and supply pins
---------------------

The supply pins are the top's M9 straps, VDD and VSS, running north to
south. From commit 84ac47b they are 2.0 um wide with 1.0 um between, a pair
every 12.5 um (VSS centred at x = 5.54 + 12.5k um and VDD 3.0 um east of it),
over the whole L. At 49ccc9d they were 1.6 um wide, a pair every 25 um.

The switch feeds them from bumps, one for each rail every 50 um in each
direction. The bump columns stand 50 um apart, centred across the die, and
each column has a bump every 25 um, VDD and VSS in turn:

======  =================  ================  =====
Rail    x (um)             y (um)            Bumps
======  =================  ================  =====
VDD     27.26 + 50i        14.61 + 50j       80
VSS     27.26 + 50i        39.61 + 50j       76
======  =================  ================  =====

Only pads that lie wholly on straps inside the L are used. In the static drop
analysis each bump is source points 2 um apart along every M9 strap of its
net under its 16 um pad (``signoff/idt_top_power.toml``, generated by
``signoff/idt_top_bumps.tcl`` from the floorplan; the figures above are from
the floorplan of the 84ac47b scripts with early slice views). Below M9 the
top's grid joins the slices' M6 supply pins through M8 and M7 straps, whose
widths and pitches are in the plan (``doc/plan.rst``, Power).

Clocks
------

``clk_core`` runs at 1.0 GHz and ``clk_ring`` at 100 MHz, and the two are
asynchronous. They meet only inside the top, in two Gray-pointer FIFOs and
the reset handshakes, each behind a two-register synchronizer and bounded by
``set_max_delay 1.0 ns -ignore_clock_latency`` with the hold check removed.
The switch should treat the two clocks as unrelated. The top's model has
no arc from one clock to the other, so it needs no exception for them.

``clk_core`` drives the slices' clock pins and the top's own registers
through one tree. Each slice has its own tree behind its pin, which the top's
tree balances by the insertion delay that the slice's model gives. What the
records hold:

==============================================  ========================  ============================
Figure                                          Value                     Run
==============================================  ========================  ============================
top registers at SS                             659.7 to 802.7 ps         own check ``flat-timing`` (own-20)
reference register of the budgets at SS         755.0 ps                  ``signoff-idt_top-4``
slices' registers and macros at SS, flat        576.9 to 776.1 ps         own check ``flat-timing`` (own-20)
top clock skew at SS                            140.9 ps                  ``signoff-idt_top-4``
top port skew at SS                             15.2 ps (limit 50)        ``signoff-idt_top-4``
slice port skew at SS                           18.6 ps (limit 50)        ``signoff-idt_slice-9``
skew across the slices' ports, flat, SS         -192.0 to +31.6 ps        own check ``flat-timing`` (own-20)
==============================================  ========================  ============================

The slice's hand-off model gives the insertion delay behind its clock pin
as 257 to 369 ps at SS, 192 to 264 ps at TT and 155 to 207 ps at FF
(``min_clock_tree_path`` to ``max_clock_tree_path``), from the final slice of
``signoff-idt_slice-8`` with its extracted parasitics; the flow's model of the
rebuilt slice (``signoff-idt_slice-9``) gives 256.9 to 340.0 ps at SS, 191.8
to 251.4 ps at TT and 154.5 to 200.8 ps at FF. Since d61efc6 the top clocks
the slices of column 1 (slices 1, 3 and 4) about 60 ps later than its tree
leaves them, and since 2190e9e slice 1 90 ps later and slice 7 20 ps later
(``doc/plan.rst``, Slice clocks at the top). The top's figures
above are from its clock tree stage with placement estimates, on the final
slice views; the routed top's are not yet measured. The flat figure is from
the build of 49ccc9d.

The top's sign-off clock check, which holds the registers on port paths
near their mean arrival, is not among that run's failures, but its latency,
skew and port skew figures were not recorded. So the top's insertion delay
and skew at its port registers are not yet measured here. The top's
hand-off model gives the insertion delay on its ``clk_core`` and
``clk_ring`` pins (as ``min_clock_tree_path`` and ``max_clock_tree_path``)
once it is built from a final top.

Port budgets
------------

Every budget counts from the mean clock arrival at the top's own registers
(the engine, ring node, crossings and resets; the slices count as blocks and
are left out). So the switch is assumed to clock the flops that face the
top's pins at that mean arrival, to drive each input from a
``BUFx4_ASAP7_75t_R`` and to put 10 fF on each output. The functional
period is 1.0 ns with 30 ps of setup and 8 ps of hold uncertainty, and 5%
derates early and late on cells and wires. Every minimum delay is 0, so the
switch must hold its inputs until the top's registers have sampled them.

====================================  =========  ====================  ==============
Ports                                 Clock      func                  shift
====================================  =========  ====================  ==============
``igN_valid``, ``igN_hdr``            clk_core   in 400 ps             in 4.5 ns
``igN_ready``                         clk_core   out 500 ps            out 4.5 ns
``egN_*``                             clk_core   out 500 ps            out 4.5 ns
``ring_in_*``                         clk_ring   in 4.5 ns             in 4.5 ns
``ring_out_*``                        clk_ring   out 4.5 ns            out 4.5 ns
``scan_en``, ``scan_in[0]`` to [16]   clk_core   in 400 ps             in 4.5 ns
``scan_out[0]`` to [16]               clk_core   out 500 ps            out 4.5 ns
``scan_in[17]``                       clk_ring   in 400 ps             in 4.5 ns
``scan_out[17]``                      clk_ring   out 500 ps            out 4.5 ns
``rst_core_n``, ``rst_ring_n``        none       max 1.0 ns            max 1.0 ns
====================================  =========  ====================  ==============

The reset pins are asynchronous. Each has a bound of 1.0 ns to its first
synchronizer stage and no hold check. An input budget is what the switch
may spend from the clock edge to the pin, and an output budget what it
needs from the pin to its own capturing flop. In ``func`` the scan enable
is held low and in ``shift`` high, and in ``shift`` both clocks run at
10 ns. The slices' own budgets (700 ps in and 750 ps out on the ingress and
egress) include the top's wires and are derived in the plan.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low and asynchronous at the
pins. Each is synchronized by two registers in its own clock and then
pipelined, and every register inside uses a synchronous reset. They may be
asserted and released in any order and may overlap in any way. Each must
stay low for at least 4 cycles of its own clock (``clk_core`` and
``clk_ring`` must run during the reset). Each side's internal reset then
lasts until its handshake with the other side is done, however short the
pulse was.

Within 6 edges of its own clock after a pin reset is first sampled low, the
ingress stops accepting headers and ``egN_valid`` falls (``rst_core_n``), or
the ring stops forwarding flits (``rst_ring_n``). ``igN_ready`` rises within
256 ``clk_core`` cycles plus 10 ``clk_ring`` cycles after ``rst_core_n``
rises, and the ring forwards again within 20 ``clk_ring`` cycles after
``rst_ring_n`` rises, whatever the other reset does.

=============  ================================================================
Reset alone    What it does
=============  ================================================================
core           Every slice is reset and writes zero through its tables in a
               256-cycle walk. ``igN_ready`` and ``egN_valid`` stay low and
               the engine stops at once. Both crossing FIFOs are emptied. The
               ring node answers ``CMD_GO`` with error while ``STATUS[0]``
               reads 1, sets ``STATUS[1]``, and owes a ``FAILED`` result for
               every accepted command whose result it has not delivered.
               Register access on the ring goes on, and the other ring
               registers keep their values.
ring           The ring registers return to their reset values, sequence
               numbers restart at 0, and the ring forwards nothing during
               the reset. Both FIFOs are emptied and queued commands are
               discarded. A command already running in the engine finishes,
               so the tables stay consistent, and its result is dropped.
               Lookups go on without a break.
=============  ================================================================

With both together, both of the above happen. After any reset the first
command written once ``STATUS[0]`` reads 0 is executed, provided fewer than
255 results are owed. The interface specification (``doc/interface.rst``,
Resets) gives the handshake.

Scan
----

There are 18 muxed-scan chains. None mixes clocks, so they have no lockup
latches. Chains 2N and 2N+1 run through slice N, chain 16 through the top's
``clk_core`` registers and chain 17 through its ``clk_ring`` registers.

=======  ==================================  =========  =====
Chain    Registers                           Clock      Flops
=======  ==================================  =========  =====
2N       slice N, first half                 clk_core   2,153
2N+1     slice N, second half                clk_core   2,152
16       the top's own clk_core registers    clk_core   2,422
17       the top's own clk_ring registers    clk_ring   1,613
=======  ==================================  =========  =====

The counts were traced from ``scan_in`` along the scan inputs, through
buffers, on the floorplan databases of the scripts of 49ccc9d, where the
chains are stitched. The slice's two agree with its global route of
2e18d29, and chain 16's with the top's scan shift check on the final top
of 49ccc9d.

``scan_en`` is high for the whole shift. It opens every clock gate (their
test enable) and holds the table macros idle, so a shift never writes the
tables. It reaches every scan flop and clock gate of a slice through a
large tree, so it is slow: the slice's model asks for 1.63 ns of setup on
``scan_en`` at SS (same database as the insertion delay above, so an
estimate). That fits within the 4.5 ns shift budget at 10 ns, but
``scan_en`` must settle well ahead of the first shift edge.

The shift rate is 100 MHz on both clocks, so loading the longest chain
takes 24.2 us. The kit's scan flop has only an inverted output, so each
flop inverts and a chain of odd length returns its input inverted (chains
2N and 17).

The project's scan shift check passes all 18 chains on the finished top of
``top-final-20`` (``own-20``: chain 16 2,422 flops, chain 17 1,613); the
two chain lengths of the top agree with the table.

Power and static drop
---------------------

Power is measured on the benches' ``workload`` run in the functional mode at
TT (0.7 V), on the final netlists with extracted parasitics.

=====  ===========  =================================  ======================
Level  Power        Of which                           Run
=====  ===========  =================================  ======================
slice  53.05 mW     not split in this run              ``signoff-idt_slice-9``
top    442.7 mW     424.4 mW in the eight slices       ``signoff-idt_top-4``
=====  ===========  =================================  ======================

The macro figures are estimates. The macro has a typical Liberty view only,
and each macro counts 3 mW on top of it (the plan's allowance for one access
a cycle), so the slice's power and the top's slice share rest on it.

=====  ====  ================  =====  ==================================
Level  Rail  Static drop       Limit  Where
=====  ====  ================  =====  ==================================
slice  VDD   0.334% (2.34 mV)  0.5%   at ``output299``
slice  VSS   0.360% (2.52 mV)  0.5%   at ``cts_cell_424``
top    VDD   1.294% (9.06 mV)  2.5%   at ``egress_repeater_1986``
top    VSS   1.515% (10.6 mV)  2.5%   at ``egress_repeater_1790``
=====  ====  ================  =====  ==================================

The slice's drop is taken from its own M6 pins with ideal supplies, the top's
from the bumps above, in ``signoff-idt_slice-9`` and ``signoff-idt_top-4``.
Both rest on the estimated macro power. The two levels add up to 1.628% on
VDD and 1.874% on VSS against the 3% budget (own check ``ir-split`` on the
two reports).

Views
-----

``make views`` builds the hand-off views of both levels from their final
databases (``build/LEVEL/6_final.odb``) into ``build/LEVEL/handoff/``;
``make views-idt_slice`` and ``make views-idt_top`` build one level, and
``make signoff`` builds both. The top's views need the slice's.

======================================  ======================================================
File                                    Content
======================================  ======================================================
``LEVEL.gds``                           the final layout with the kit's cells, and in the
                                        top's the slices
``LEVEL.lef``                           abstract: signal and supply pins, one obstruction a
                                        layer, cut to the outline
``LEVEL_SS.lib``, ``_TT``, ``_FF``      timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C)
                                        and FF (0.77 V, 0 C)
``LEVEL.v``                             final netlist, without fill and taps
``LEVEL_SS.spef``, ``_TT``, ``_FF``     parasitics of the final layout
``LEVEL_func.sdc``, ``_shift.sdc``      constraints of each mode
======================================  ======================================================

Each model is written in an OpenROAD session of its own, because with
several corners loaded every model takes the slow clock-to-output. It is
written from the functional SDC without ``set_driving_cell``, since the
switch adds its own drivers, and with ``scan_en`` left free, so that it
carries ``scan_en`` arcs (held low, as in the functional SDC, ``scan_en``
has no arc at all). One model covers both modes this way, because the
modes differ only in ``scan_en`` and the clock periods, and a model does
not depend on the period. The top's model counts each slice by the slice's
hand-off model, so its ``scan_en`` arcs include the slices' scan flops.
The flow's own slice views in ``build/idt_slice/final/``, from which the
top is built and signed off, are the same but for ``scan_en``.

Each model gives every input pin, the clock pins too, a ``max_transition``
of 320 ps, the kit's limit for a cell pin (``flow/liberty.tcl``). The
setup and hold checks at each input are tables over the data slew at the
pin (5 to 320 ps) and the clock slew at the clock pin (5 to 80 ps),
measured on the block with the SDC's on-chip derates; ``write_timing_model``
alone gives single values at an ideal edge and without the derates, up to
23 ps optimistic at a slice input. Three pins of the top keep those single
values: ``scan_en``, which is checked against both clocks, and the pin
resets ``rst_core_n`` and ``rst_ring_n``, which their ``set_max_delay``
times. The plan's section *Slice models at the top* gives the figures
behind both. Views built before this change (up to the ``-20`` top) have
the single values.

The build checks that the top's model has its ingress, egress, ring, scan
and reset arcs (``flow/handoff_arcs.tcl``), and the slice's its ingress,
egress, update, scan and reset arcs. The reset pins have a setup arc and no
hold arc, because the SDC removes their hold check.

ASAP7 has a single extraction rule set, so the three SPEF files hold the
same values. The corners differ in the Liberty views only.

The kit's ``fakeram_256x64`` has a LEF and a typical Liberty view but no
layout, so its instances (8 in a slice, 64 in the top) are empty cells in
the GDS. The switch's
DRC and LVS see them as black boxes, as the project's own do.

The project's SDCs ask the sign-off tool for the register nearest the mean
clock arrival and count the port budgets from it. The hand-off SDCs name
that register instead (``-reference_pin``), chosen over SS, TT and FF
together, and set the clocks propagated. The build reads each one back and
checks that it gives the constraints of the project's SDC. Sign-off picks
the register at each corner on its own, so port slack read with a hand-off
SDC can differ from sign-off's by the spread between those registers. On
the slice's global route of 2e18d29 the worst setup at SS read +8.5 ps
with the project's SDC and +9.7 ps with the hand-off SDC, and the worst
hold at FF +5.3 ps with both. ``make test-views`` shows the arc check and
the SDC check failing on damaged copies.

Everything in the views through a table macro rests on its typical view:
the slice's internal timing into and out of the macros (hold into a macro
data pin was +1.9 ps at FF in ``signoff-idt_slice-4``; the slice's worst
hold in ``signoff-idt_slice-8``, +0.14 ps, is on an ingress register, and
+0.38 ps in ``signoff-idt_slice-9``) and
all power. No port arc of either model passes through a macro, because
the slice registers every port.

Open items
----------

These are the open rows of ``signoff/pending``. The causes and figures are
in ``runs/top_route.rst``.

========================  =======================================================
Item                      State
========================  =======================================================
top slack                 setup -7.7 ps at SS on 3 endpoints of the command
                          FIFO's read decode and the engine, hold +11.9 ps at
                          FF (``signoff-idt_top-4``, ``top-final-20``); -5.1
                          ps on ``top-final-21`` (``signoff-idt_top-5``)
top electrical            slew 0.329 and 0.323 ns on 2 pins at SS against
                          0.32, on both finished tops
top routing               14 router markers on ``top-final-20``: M7 spacing to
                          the straps and M6 shorts at slice 5's edge on update
                          buses, M3 shorts to the rails on 4 nets; 41 on
                          ``top-final-21``, 30 of them M3 shorts on the supply
                          via stacks in the engine slot
top LVS                   the 4 M3 shorts to the rails on ``top-final-20``;
                          the rails joined through two clock nets on
                          ``top-final-21``
own flat timing           setup -15.0 ps at SS on 12 endpoints on
                          ``top-final-20`` (``own-20``: the engine port into
                          slice 7's request clock gate, the command FIFO,
                          slice 1's ingress); -5.1 ps on 11 endpoints on
                          ``top-final-21`` (``own-21``); hold +3.4 ps at FF
========================  =======================================================

From 84ac47b every port that switches has a buffer at its pin. The slice's
hand-off views are built from its final database (``signoff-idt_slice-8``);
the top's flow views were built from the finished database of
``top-final-20``, which is not signed off, so the figures of the top that
depend on them hold for that database only.
