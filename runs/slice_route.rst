Slice routing and first sign-off
================================

Runs ``slice-cts``, ``slice-grt``, ``slice-route`` and ``slice-final`` take
the slice from its placement to GDS with ``make cts-idt_slice`` through
``make finish-idt_slice`` and ``make views-idt_slice``, at 6 threads. They
start from the placement of run ``slice-place-ingress700`` (commit
ea7e51f, ingress budget 700 ps, 17,217 cells, 52.0%, +1.4 ps at SS with
ideal clocks). The stage
scripts are those of commits c44067d and 9ea972f. Detailed routing took
61 minutes of the run, and the other stages a few minutes each. The whole
sign-off run (``signoff-idt_slice-1``) took 7 minutes.

Clock tree
----------

The tree is built at SS and FF in one session. The builder puts the 105
clock gates on a tree of their own, builds a subtree of two or three levels
under each, and balances the 43 ungated registers against them with chains
of delay buffers. Insertion is 150 to 213 ps at FF and 250 to 360 ps at SS.
Sign-off reads 66 ps of skew, 33 ps of port skew and 56 ps of clock slew,
all within limits.

The macros are taken off the clock before the tree and hung afterwards on
four buffers, one in each pin channel, fed where the register tree meets
the registers' mean arrival. We measured both choices. The builder's own
macro tree reached the macros 76 ps ahead of L0 and left the lookup address
path into ``ce_in`` at -62 ps, while at the mean arrival that path kept
+15 ps after repair and only 6 macro input pins missed hold before repair
(the worst -24 ps at FF). So the macros are not clocked early. Hold repair
with a 10 ps margin added 980 buffers, most of them on scan paths between
registers whose clocks differ by up to 70 ps at FF.

The L0 clock gate
-----------------

Every stage leaves the clock gate of L0 as the worst endpoint. Sign-off::

  Startpoint: in_valid (input port clocked by clk_core)
  Endpoint: u_gate_l0.u_cell (rising clock gating-check end-point clocked by clk_core)
                              0.7000    1.0113 ^ input external delay
                                        1.1285   data arrival time
                    0.0146    0.0007    1.1334 ^ u_gate_l0.u_cell/CLK (ICGx1_ASAP7_75t_R)
                             -0.0669    1.0365   library setup time
                                       -0.0920   slack (VIOLATED)

The gate stands at the top of its own subtree, so its clock arrives about
170 ps ahead of the registers' mean arrival, from which the 700 ps ingress
budget counts. Even with no logic between ``in_valid`` and ``ENA``, the
period leaves only about 30 ps once the uncertainty and the gate's 67 ps
setup are taken off. The enable takes 110 to 120 ps (input buffer, AND3, a
fan-out buffer, OR2), and repair brought the path from -186 ps after the
tree to -87 ps at global route. A tree cannot close the rest, because a gate
with a single buffer level under it would still be about 80 ps early. The
fix belongs in the RTL or the budget. Either the L0 gate's enable drops
``in_valid`` (L0 then captures on ``in_ready`` alone and ``l0_valid`` marks
the header), or the ingress budget goes back to 600 ps, which leaves this
path about +10 ps.

Other misses
------------

With extracted parasitics 68 more endpoints miss setup at SS, by up to
31 ps. They are update-response paths from ``request_op_reg[0]`` to
``upd_rsp_data_reg`` and stash-select paths from ``l0_key_reg`` into
``l1_stash_payload_reg``, which met at global route (0.0 to +3 ps). On the
first, hold repair put five BUFx2 (about 140 ps) on the register's own
output, which its setup paths share. Hold misses by 1.1 ps at FF on the scan
input of ``u_remap.word[23].value_reg[0]``.

Three write-data buffers of ``u_ram_w0_b0_s0`` see 0.35 ns of slew at SS
against 0.32 ns. ``scan_out[1]`` has no port buffer, because scan stitching
moves the port onto ``request_data_reg[50]/QN`` after the port buffers are
placed. The static drop is 0.70% on VDD and 0.63% on VSS against the
slice's 0.5%. It peaks in both macro pin channels (4.9 mV at x 110.6 um,
y 57.5 um) and stays under 1.5 mV west of the macros. The macros count
46.7 mW there, their Liberty power plus the 3 mW each that the limits add.

Figures
-------

=================  =========  ==========  ========  ========  ==========
Figure             placement  clock tree  global    detailed  sign-off
                                          route     route
=================  =========  ==========  ========  ========  ==========
cells              17,217     21,070      21,562    21,562    21,562
utilization        52.0%      54.5%       54.7%     54.7%     54.7%
setup WNS (ps)     +1.4       -118.5      -87.2     --        -92.0
setup TNS (ps)     0          -953.7      -87.2     --        -945
hold WNS (ps)      --         +8.2        +10.0     --        -1.1
overflow           --         --          0         --        --
router markers     --         --          --        0         0
=================  =========  ==========  ========  ========  ==========

Setup is at SS and hold at FF, in the functional mode. Placement timing has
ideal clocks, the clock tree and global route stages time on estimated
parasitics, and sign-off on extracted ones. The finishing stage's own timing
on the same SPEF read -73.5 ps, because it picks another reference register
for the port budgets. Sign-off's worst paths by mode and corner:

=====  ======  ==========  =========================================
Mode   Corner  Slack (ps)  Worst path
=====  ======  ==========  =========================================
func   SS      -92.0       ``in_valid`` to ``u_gate_l0`` enable
func   TT      +4.3        the same
func   FF      +58.1       the same
shift  SS      +5,043      ``rst_n`` to ``u_gate_l0`` enable
func   FF      -1.1 hold   ``l0_pass_reg[85]`` to a remap scan input
shift  FF      -1.1 hold   the same
=====  ======  ==========  =========================================

Sign-off
--------

``signoff run signoff/idt_slice.toml -j 6`` gave SIGNOFF FAIL. Sixteen
checks failed only because their rows in ``signoff/pending`` still said
that no routed database existed (gatesim, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, drc, lvs, corners,
parasitics, clocks). Each of them passed on its own items, and those rows
are now removed. What failed on its items is slack, electrical, ir and
record (``runs/signoff.csv`` has no row, since the run was not recorded),
and those four now stand in ``signoff/pending``. The run was not repeated
with the new list, so the OPEN verdict that it should give is not checked.
DRC found no marker beyond the 16,300 of the 13 rules that stock blocks also
break, on 38 of the die's 190 windows. LVS traced the metal only, since
ASAP7 has no LVS deck, and the macros are black boxes. Power is 52.7 mW,
and every figure through a macro is an estimate, because the macro has a
typical view only.

The hand-off views in ``build/idt_slice/final`` (abstract, Liberty at SS,
TT and FF, netlist, SPEF, SDC and GDS) come from this routed database. They
were built but not read by the top yet.

Second pass: the misses at their causes
---------------------------------------

Runs ``slice-place-3`` to ``signoff-idt_slice-2`` rebuild the slice from
synthesis on the RTL of commit 647cfce, in which ``u_gate_l0`` opens on
``in_ready | macro_pending`` and no longer on ``in_valid``. Every stage runs
at 6 threads, except global placement, whose script (not changed here) still
asks for 8. Each fix below was judged at global route before detailed routing
started. A first rebuild at the old 179.5 um width (``slice-place-2`` to
``slice-grt-2``, on this pass's scripts before they were committed and before
the last two changes) decided those changes, the balancing of the ungated
registers and the width. Its global route log was overwritten by the next run
before its hold and overflow figures were taken.

Scan outputs
~~~~~~~~~~~~

``buffer_ports`` skips an output that the RTL ties low, so ``scan_out[0]``
and ``scan_out[1]`` had no port buffer, and stitching then hung each port on
its chain's last flop. In the first pass repair happened to buffer
``scan_out[0]`` and not ``scan_out[1]``. Stitching now puts a
``BUFx2_ASAP7_75t_L`` (the master that ``buffer_ports`` picks for the other
outputs) between the last flop and each scan output when the block's setup
names one. The top names none and keeps its old behaviour.

Clock tree spread and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder balances the 105 clock gates as sinks and does not look at
the registers under them, so whole gated groups came out up to 60 ps apart
at SS while each group stayed within about 10 ps. On the first pass's
placement the registers spread from 293 to 361 ps at SS and from 150 to
189 ps at FF. After the tree, we now delay every early group, measured by
its registers' mean arrival, with a ``BUFx4_ASAP7_75t_L`` in front of its
gate's clock pin, one a round, until no group is more than half a buffer
ahead of the latest. The 43 ungated registers form groups by leaf net and
get a ``BUFx12_ASAP7_75t_L``, which adds about the same delay on their
heavier nets. The first trial balanced the gates only, which left the
ungated registers 30 ps early and the ingress paths into ``l0_key`` and
``in_ready_reg`` at -20 ps at global route.

The 190 um run delayed 91 groups in two rounds, with 22.4 ps a buffer::

  [INFO FLW-0205] Round 0: 109 groups from 299.6 to 349.9 ps against 349.9, 86 delayed by a buffer of 20.0 ps.
  [INFO FLW-0205] Round 1: 109 groups from 322.4 to 363.9 ps against 349.9, 5 delayed by a buffer of 22.4 ps.

Hold repair now keeps 20 ps of setup slack on every path that it touches,
which is what the update-response paths lost to the five buffers on
``request_op_reg[0]``. The kit's hold buffers (``HB1xp67`` to ``HB4xp67``)
are freed for that step alone, and what the resizer leaves because of the
setup margin gets its buffers right at the endpoint pin. The number of
endpoints that need hold repair did not fall (2,793 against 2,346), because
nearly all of them are scan inputs fed straight from the previous flop, where
the 8 ps uncertainty and the 10 ps margin exceed the clock-to-output less the
hold time even at zero skew. The clock tree's spread is therefore not what
drives the hold buffers.

=============================  ================  ================
Figure                         first pass        second pass
=============================  ================  ================
register arrival at SS         293 to 361 ps     334 to 384 ps
register arrival at FF         150 to 189 ps     169 to 194 ps
latency range at global route  250 to 358 ps     294 to 405 ps
hold endpoints before repair   2,346             2,793
setup WNS after the tree       -118.5 ps         +1.7 ps
=============================  ================  ================

The register figures are from the tree on placement estimates, the first
pass's from a rebuild of its tree on its own placement. The latency range
that the stages report still spans about 110 ps, for two reasons that this
pass leaves open. One stash slot's group was overshot by a balancing buffer
(379 to 384 ps at SS after the tree, 405 ps at global route), and the way 1
macros are clocked about 25 ps ahead of the registers' mean, because the
macro clock buffer's assumed 85 ps is too long for the longer feed wires
that the wider die needs (``macro_clock_reach`` went from 60 to 80 um).

Grid over the pin channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The drop peaked in the macro pin channels because each channel row, cut back
by the 2 um halos to 6.8 um, met only one M5 strap of each net at the 5.4 um
pitch, and the strap next to each macro edge fell in the halo. Every cell of
the row then drew through one stack of single cuts from M2 to M5. The M5
straps now run every 1.8 um over the macro block, which gives each channel
row four stacks of each net, and stay at 5.4 um over the datapath. The M6
straps and the supply pins are unchanged, so the top still joins the slice
from M7 at the same 18 pins a net. pdngen reports 110 PDN-0110 warnings at
x = 134.72 um, where one strap lies on the seam between two macros and can't
land on their M4 bars, which its neighbours reach.

Slew
~~~~

The three write-data buffers of ``u_ram_w0_b0_s0`` read 0.35 ns at SS once
extracted, against Liberty's 0.32 ns, where placement had them inside the
limit. ``repair_design`` now runs with a 20% slew margin and a 10%
capacitance margin in placement, at global route and in the ECO.

Width
~~~~~

At 179.5 um the new scripts gave 55.1% at global route, so the tree and hold
repair still add about 510 um2 to the 3,080 um2 that placement holds. The
global route stage printed ``core_width_for_target_um 188.94``, and the die
went to 190.08 um (a whole number of sites), which brings the routed slice
to 52% and places it at about 49%. The top's floorplan takes the slot size
from the slice's abstract, so it follows. The floorplan check holds the
finished slice to 52% within a point and lets a placed one stand up to five
points below, so the placed 48.9% passes it.

ECO stage
~~~~~~~~~

``flow/eco.tcl`` runs between detailed routing and finishing, and
``make views-idt_slice`` includes it. It extracts parasitics as sign-off
does in a session of its own, then in a second session reads them, repairs
slew, setup (to +5 ps) and hold (to +5 ps, keeping 5 ps of setup slack),
legalizes only the new and resized cells with every other cell locked,
destroys the wires of the nets whose pins changed and routes those again.
A trial on the first pass's routed database, with the extraction in the
same session, left 4,566 untouched nets open after the router's first
iteration (``checkConnectivity break, net upd_data[50]``), since extraction
drops the router's patches from the database.
With the extraction in its own session the same trial routed its 217
changed nets through the router's first iteration with 2,227 markers and no
open net. It was stopped there to leave the machine to the main run.

On the new routed database the extracted timing already met before the ECO,
and the ECO took the margins it is set to::

  setup_worst_ps_SS 1.2        (before the ECO)
  hold_worst_ps_FF 1.8
  [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
  [INFO RSZ-0094] Found 9 endpoints with setup violations.
  [INFO RSZ-0032] Inserted 4 hold buffers.
  [INFO FLW-0301] 17 nets changed by the ECO.

With only those 17 nets unrouted, the router still worked over the whole
die and did not converge: 839 markers after its first iteration, 675 after
the second, and in the third it stopped on
``[ERROR DRT-1231] Pin u_remap.word[39].value_reg[15]/SI does not have
access point``, a scan pin on no changed net. The ECO now takes every
signal wire off after its repairs and routes the block again from its
guides, which the incremental global route kept for the untouched nets
(commit f3f7ddf). That run went from 10,966 markers after the first
iteration to 2,108, 1,741, 60, 2 and 0 in 61 minutes, and the extracted
figures moved from +1.2 to +2.1 ps of setup and from +1.8 to +4.7 ps of
hold, with no slew or capacitance miss.

The first sign-off run on that result failed in every check that reads the
netlist (``rtl``, ``structure``, ``crossings``, ``equiv``, ``gatesim``,
``power``) and in ``parasitics``::

  ERROR: Cannot add cell `\clock_balance4346' because a signal with the same
  name was already created

``insert_buffer`` numbers a buffer and its output net from one counter, so
the 109 clock balance and hold buffers carry their nets' names, which
Verilog does not allow. The finishing stage now renames those nets (commit
1dde931), and only the finishing stage and the views ran again.

Figures
~~~~~~~

=================  =========  ==========  ========  ========  ===========  ========
Figure             placement  clock tree  global    detailed  ECO          sign-off
                                          route     route     (extracted)
=================  =========  ==========  ========  ========  ===========  ========
cells              16,899     20,550      20,732    20,732    20,740       20,740
utilization        48.9%      51.6%       51.7%     51.7%     51.7%        --
setup WNS (ps)     +2.0       +1.7        -2.8      --        +2.1         +10.0
setup TNS (ps)     0          0           -10       --        0            0
hold WNS (ps)      --         +4.0        +7.9      --        +4.7         +1.8
overflow           --         --          0         --        --           --
router markers     --         --          --        0         0            --
=================  =========  ==========  ========  ========  ===========  ========

Detailed routing took 61 minutes, and its first iteration left 11,112
markers, as in the first pass.

Sign-off
~~~~~~~~

``signoff run signoff/idt_slice.toml -j 6 --record --out
build/signoff/idt_slice`` on the build of commit 1dde931 ends in
``SIGNOFF PASS idt_slice: 28 passed`` (run ``signoff-idt_slice-3``). The
run before it had failed only on the four pending rows of the first pass,
which nothing failed under any more, so they were removed. From its
report::

  setup/func/SS        0.010029 ns   in_valid to l0_key_reg[27]/D
  output_setup/func/SS 0.026578 ns   out_hdr_reg[7]/QN to out_hdr[7]
  hold/func/SS         0.009929 ns   in_hdr[113] to l0_pass_reg[77]/D
  hold/func/FF         0.001818 ns   in_hdr[17] to l0_key_reg[17]/D
  min_period/func/SS   0.843 ns      u_ram_w0_b0_s0.u_macro/clk
  port_skew/func/SS    0.016228 ns   (at most 0.05)
  drop/VDD             0.23714 %     (at most 0.5) at clkbuf_4_8__f_l0_clk
  drop/VSS             0.20771 %     (at most 0.5) at clkload301
  total power          52.86 mW      workload, func, TT (46.66 mW in the macros)

Hold is at its worst at FF (+1.8 ps). The static drop is over the slice's
own M6 supply pins with ideal supplies; the drop from the bumps to those
pins belongs to the top. DRC ran on 40 of the die's 200 windows, as the
check draws them, and 17,470 markers in 14 rules that stock blocks break
too were not judged. ASAP7 has no LVS deck: the GDS's metal and vias were
traced to the cells' pins, and no device was extracted.

The picture of the routed slice is ``idt_slice_route.png``.

Rebuild in the second whole run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k -j2 signoff`` on commit 49ccc9d rebuilt the slice from an empty
``build/`` with the same slice scripts (the only flow change, a hook in
``flow/finish.tcl`` for a level's own finishing steps, has no slice file).
Placement, the clock tree and global route gave the figures of the
``-3`` rows to the last digit. Detailed routing took 64 minutes to zero
markers. The ECO found +1.6 ps of setup and +2.1 ps of hold on the extracted
routed slice and left +1.9 ps and +4.8 ps, with no slew or capacitance
violation. ``signoff run`` (run ``signoff-idt_slice-4``) again ends in
``SIGNOFF PASS idt_slice: 28 passed``::

  setup/func/SS        0.008826 ns   in_valid to l0_key_reg[35]/D
  output_setup/func/SS 0.025746 ns   out_hdr_reg[7]/QN to out_hdr[7]
  hold/func/FF         0.001947 ns   request_data_reg[39]/QN to u_ram_w0_b1_s0.u_macro/wd_in[39]
  port_skew/func/SS    0.016722 ns   (at most 0.05)
  drop/VDD             0.23686 %     (at most 0.5) at clkbuf_4_8__f_l0_clk
  drop/VSS             0.20814 %     (at most 0.5) at clkload301
  total power          52.86 mW      workload, func, TT (46.66 mW in the macros)

The setup figure is 1.2 ps below that of ``signoff-idt_slice-3`` and the
cell area 0.3 um2 smaller. The stages up to global route repeat exactly;
from detailed routing on they do not quite, and since the earlier routed
database is gone, the stage where the two builds part was not found.

Slice with supply pin pieces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice was rebuilt with its supply pins cut to 0.944 um pieces under the
top's M7 strap pairs (commit 2e18d29, see ``top_power.rst``). Placement, the
clock tree and global route gave the figures of the ``-3`` rows; detailed
routing ended at zero markers. On the extracted routed slice the ECO stage
found +2.7 ps of setup, +1.5 ps of hold and six slew violations, repaired the
slews (16 nets changed), and routed the whole slice again from its guides:
eight passes, 10,922 markers after the first and none after the last, 2 h
47 min on six threads beside other runs. The flow's own figures after it are
-0.2 ps of setup at SS on two endpoints and +5.4 ps of hold at FF (row
``slice-eco-5``); finishing read -1.0 ps.

``signoff run`` (run ``signoff-idt_slice-5``, started at commit dc1455e on
those databases) ends in ``SIGNOFF PASS idt_slice: 28 passed``::

  setup/func/SS        0.008853 ns   in_valid to l0_key_reg[3]/D
  output_setup/func/SS 0.026491 ns   out_hdr_reg[7]/QN to out_hdr[7]
  hold/func/FF         0.002719 ns   in_hdr[14] to l0_key_reg[14]/D
  port_skew/func/SS    0.016223 ns   (at most 0.05)
  drop/VDD             0.29829 %     (at most 0.5), 2.09 mV at output222
  drop/VSS             0.30571 %     (at most 0.5), 2.14 mV at u_ram_w1_b1_s0.u_macro
  total power          52.86 mW      workload, func, TT (46.66 mW in the macros)

The drop rose from 0.24% to 0.31% with the pin pieces, within the slice's
0.5% share of the split (design review case 17). The hand-off views of the
slice (``make views-idt_slice``) were built from this database, and
``make test-views-idt_slice`` saw both of its checks refuse their damaged
copies.

An ECO route that keeps the untouched wires was tried on a copy of the same
routed slice for its 16 changed nets: its first pass had not ended after
40 minutes on four threads (the whole reroute's took 36 minutes on six), so
it was stopped and the stage still routes the whole slice again.

A second trial of that route (the same database and 16 changed nets, four
threads, beside two other routes) ran its first pass to the end: 725
markers after 37 minutes (2 h 22 min of CPU), where the ECO's whole
reroute left 10,922 after 36 minutes on six threads (3 h 34 min of CPU). Its second pass stood at 689 markers
halfway, 18 minutes in, when it was stopped to give the machine to CI.
Whether it reaches zero sooner than the whole reroute (2 h 47 min) is still
open; the stage routes the whole slice again.

Slice with the new scan budgets, routed (``slice-route-6``)
-----------------------------------------------------------

The slice of 1b204dc (scan inputs at 700 ps with a 20 ps minimum, scan
outputs at 750 ps) was built in a worktree through detailed routing, beside
other runs: 10,429 router markers after the first pass, then 2,005, 1,639,
55, 6, 3 and 0, in 2 h 37 min. On parasitics extracted from it (the ECO
stage's first step and its figures before any repair, run on their own
since the build was stopped there), setup at SS is +8.7 ps and hold at FF
-8.0 ps on 19 endpoints (-60.1 ps in all), every one an ingress input
(``in_hdr[62]`` to ``l0_pass_reg[42]`` the worst), with no slew or
capacitance miss. The ECO stage repairs hold to 5 ps. The build was
stopped before the ECO, since the flow's stage names (8793575) change every
stage and the slice is built again from synthesis at that commit.

Router run time (``slice-route-7``)
-----------------------------------

The slice of 8793575 (fixed stage names; ``slice-grt-7``) was routed in the
main build. On six threads with the machine to itself, the first pass kept
the pace of ``slice-route-6`` (10% at 1 min 22 s, 30% at 3 min 25 s, 60% at
15 min 54 s), so the 32 minutes of that pass were not caused by the runs
beside it. The pass costs about 3 h 04 min of CPU however it is run.

Two causes were ruled out or settled on the same global-routed database:

* Supply pin pieces. Since 2e18d29 the slice has 544 M6 supply pins, and
  the slice routes of 9ea972f and 49ccc9d, which had whole-strap pins, had
  taken 61 and 64 minutes. A scratch route of the same database with every
  supply pin removed (``dbBPin_destroy`` on VDD and VSS, first pass only)
  reached 10%, 20% and 30% of its first pass at 1:15, 2:46 and 3:15 with
  2,358 markers at 30%, the marker count and pace of the route with the
  pins. It was stopped there: the pins do not slow the router.
* Threads. The router was restarted on twelve threads (fe321e8; the ECO
  stage too, since it routes the slice again whole). The first pass took
  16 min 25 s against 32 min 30 s on six, for the same CPU time, and the
  passes left 10,170, 2,021, 1,718, 84, 15, 6, 6 and 0 markers in
  1 h 31 min in all (2 h 37 min on six for ``slice-route-6``). Peak memory
  was 13.9 GB against 11.6 GB. The marker counts at each tenth of the first
  pass were those of the six-thread run as far as that ran (2,358 at 30%,
  4,514 at 60%); whether the two counts give the same wires was not
  compared, since the six-thread run was stopped at 60%.

Why the slice's route became slower than the 61 minutes of 9ea972f is not
found; the machine's processor and OpenROAD build of that day were not
recorded.

ECO and sign-off of the slice of fe321e8 (``slice-eco-7``, ``signoff-idt_slice-6``)
------------------------------------------------------------------------------------

On parasitics extracted from ``slice-route-7`` the ECO stage found -9.0 ps
of setup at SS on two endpoints (``in_valid`` to ``l0_key_reg[21]``, through
a hold buffer that global-route repair had put in) and -7.6 ps of hold at
FF on 17 ingress endpoints (-56.6 ps in all), with no slew or capacitance
miss. It inserted 2 buffers for one slew, resized one cell, put in 35 hold
buffers through the resizer and 5 more at 4 endpoints, and routed the whole
slice again from its guides on twelve threads: 10,317, 1,999 and so on to 9
markers in the guide-tile passes and 0 in the stubborn-tile pass, about
1 h 30 min. Its figures after the ECO were -2.5 ps of setup at SS (one
endpoint) and +0.7 ps of hold at FF.

``signoff run`` on that build (run ``signoff-idt_slice-6``) failed on setup
alone::

  setup/func/SS         -0.02038 ns  in_hdr[62] to l0_pass_reg[42]/D;
                                     13 of 9307 endpoints miss, by 0.05425 ns in all
  output_setup/func/SS  +0.035513 ns out_hdr_reg[7]/QN to out_hdr[7]
  hold/func/SS          +0.015085 ns
  hold/func/FF          +0.005117 ns l0_key_reg[18]/QN to u_remap.word[34].value_reg[15]/SI
  drop/VDD              0.334 %      (at most 0.5)
  drop/VSS              0.36014 %    (at most 0.5)
  SIGNOFF FAIL idt_slice (not signed off): 27 passed; failed: slack

The worst path is ``in_hdr[62]``, its port buffer ``input87`` (BUFx2
driving 15.5 fF, 82 ps of slew) and two HB2xp67 hold buffers that the ECO
put at the register (113 and 56 ps at SS). Sign-off counts the input's
700 ps from ``l2_key_reg[27]/CLK`` at 342.9 ps; the ECO and the finishing
stage counted it from a register clocked at 325.0 ps. The SDC's
``at_mean_arrival`` picks the register nearest the mean clock arrival when
the SDC is read, and both stages read it before the extracted parasitics,
on a database without wires, so the register they picked was 18 ps ahead
of sign-off's on the extracted slice. The ECO therefore repaired the ingress
paths against a budget 18 ps longer than sign-off's.

Fix (fa37456): the ECO stage and the finishing stage read the SDC after
the SPEF. The global-route and clock-tree stages also read it before any
wires exist; they repair against estimates that the ECO corrects, and are
not changed. A second weakness shows in the same path and is not fixed: the
flow's endpoint hold repair (``repair_hold_at_endpoints``) checks that a
hold buffer leaves the setup margin by taking the buffer's setup cost equal
to its hold gain at FF, whereas an HB2xp67 takes two to three times as long
at SS, and longer behind a weak driver.

ECO with the SDC read after the parasitics (``slice-eco-7b``, trial)
--------------------------------------------------------------------

The ECO stage of fa37456 was run again, in a worktree build, from the same
routed slice (``slice-route-7``); the build's content stamps left every
earlier stage in place. With the SDC read after the SPEF, the reference
register is clocked at 344.4 ps (sign-off's at 342.9), and the figures
before the repairs were -27.7 ps of setup at SS on 17 endpoints (TNS
-108.9) and -0.4 ps of hold at FF on one. Setup repair reached +6.7 ps with
two Vt swaps and one pin swap; hold repair put in 16 buffers through the
resizer and 3 at endpoints. After the whole reroute (0 markers) the figures
are -4.6 ps of setup on 14 endpoints (TNS -30.9) and +4.6 ps of hold. The
11 ps between the two were first put down to the reroute; they were the pin
swap's (see the next section).

The 14 are ``in_valid`` to ``l0_key_reg[*]``, through the AND3x4 that gates
the key capture and its buffer tree. The 283.8 ps at which the report
clocks their registers is the capture clock's early arrival, with the
0.95 derate; their late arrival is 328.0 ps, 16 ps ahead of the reference
register (see the next section). The finishing stage, the views and
sign-off of this trial were not run.

ECO with L0's clock gate slowed (``slice-eco-8``, 11f14b0)
----------------------------------------------------------

Read on the database of ``slice-eco-7b`` with its extracted parasitics
(scratch sessions, not committed), the l0 registers sit between two paths
with little slack: the ingress into ``l0_key`` missed by 4.6 ps and the
paths out of it (through the hash to ``l1_stash_payload``) kept 18.5 ps.
Their gate's 128 registers arrive at 327.1 ps at SS, 16 ps ahead of the
reference register; the 283.8 ps of the ``slice-eco-7b`` report is the
capture clock's early arrival with the 0.95 derate.

The same sessions showed why the ECO's setup repair promised +6.7 ps on
those paths and the reroute gave -4.6: the repair's pin swap at the AND3x4
``_26418_`` moved ``in_valid`` from pin C to pin B, and in the session the
swapped pin kept the extracted wire of its old net. The AND3 read 30.2 ps
there; extracted after the reroute it read 41.7 ps (43.9 ps before the
swap). Re-reading the same SPEF after the repairs, before any reroute, gave
+6.4 ps, so the reroute itself moved these paths by less than a picosecond.
A session that timed the nets changed by the repairs with placement
estimates, instead of the wire-load models that the resizer falls back to
beside a SPEF (EST-0027), ended its setup repair at -25.8 ps on 41
endpoints; that was not taken.

Three changes to the ECO stage (11f14b0):

- No pin swaps in the ECO's setup repair.
- ``slow_clock_gate``: the buffer in front of L0's clock gate and the one
  after it become their RVT twins (only masters change), which moves the
  gate's registers from 327.1 to 345.3 ps. The setting is in
  ``flow/idt_slice/eco.tcl``, which only the ECO stage and the stages after
  it hash, so the slice's earlier stages were kept.
- ``repair_hold_on_port_branches``: hold from input ports is repaired on
  the port's own branch, in front of the first gate with more than one
  input, so that ``in_hdr``'s hold delay does not land on the endpoint that
  ``in_valid`` shares. Each buffer stays only if the endpoint's setup slack
  at SS stays at the ECO's margin, measured after the insertion.

In the session, on the extracted wires of ``slice-route-7``: -27.7 ps of
setup before (17 endpoints), -12.4 ps once the gate was slowed (8
endpoints), +7.5 ps after five Vt swaps; 30 hold buffers on ``in_hdr``
branches (none refused) and 3 from the resizer, hold +5.1 ps at FF.

The stage on 11f14b0 in the main build (``slice-eco-8``) repeated the
session's figures to the tenth of a picosecond. The whole reroute took
1 h 15 min on twelve threads (peak 15.0 GB) and ended at 0 markers. On the
extracted wires afterwards: setup +7.4 ps at SS, 0 failing (+7.5 ps in the
session before routing), and hold +0.6 ps at FF, 0 failing. The worst hold path is
``in_hdr[11]`` to ``l0_key_reg[11]``, which read above the ECO's 5 ps hold
margin in the session and so got no branch buffer; the reroute took about
5 ps from it. The finishing stage read +7.4 ps, TNS 0, and 0 router
violations.

``signoff run`` on that build (``signoff-idt_slice-7``, d61efc6, whose slice
content is that of 11f14b0) passed every check that applies but one:
setup +7.4 ps at SS, hold +0.14 ps at FF, 53.05 mW, drc, lvs and ir
passed. It failed ``slack`` only because the row ``idt_slice:slack`` in
``signoff/pending`` listed a miss that no longer exists; the row is removed
and sign-off is run again. The hold figure is thin: flat timing has read
hold inside a slice 4 to 6 ps worse than the slice's own run, so the
top's flat check may see the ingress of ``l0_key`` fail.

Run again on 63e5450 without the row (``signoff-idt_slice-8``, 812 s on nine
jobs beside the top's placement): SIGNOFF PASS, 28 checks passed. Setup
+7.4 ps at SS, hold +0.14 ps at FF, port skew 18.5 ps at SS, clock slew
49.8 ps at TT, static drop 0.334% on VDD and 0.36% on VSS against 0.5%,
53.05 mW at the workload, drc and lvs clean.

Slice on the mended RTL (``-10`` rows)
--------------------------------------

The slice was built again from synthesis on the hash matrices of 3f76522
(the wider rank rule) with the flow unchanged. Its global route stage read
-49.0 ps on 52 ingress endpoints (``slice-grt-10``). The capture registers
were not late; the reference was. The stage read the SDC on the clock tree's
database before any wire existed, and there ``at_mean_arrival`` picked
``l2_bucket0_reg[0]`` behind ``u_gate_l2_way0``, at 424.4 ps at SS. Picked
on the global routes, the reference is clocked at 375.0 ps, and the same
database then met (+0.4 ps on ``in_ready_reg``) before any repair:

::

  700.0 1124.4 v input external delay          (reference at 424.4 ps)
  -49.0   slack (VIOLATED)                     in_valid to in_ready_reg/D
  wns max 0.00  (SDC read after estimate_parasitics -global_routing)

So the stage now reads the SDC again after ``global_route`` (14764f3), as
the clock tree stage and the ECO already do on their own parasitics. The
stage was stopped in its detailed route and run again from global route.
Its repair still ended at -30.5 ps (``slice-grt-10b``): the hold repair put
delay cells at ``l0_key``'s endpoints, which ``in_valid`` shares, and took
the setup that the first round had won (+0.6 ps before it). The ECO's
repair on the port branches is what serves these paths, as before.

================================  =================  =================
Figure                            ``slice-grt-10``   ``slice-eco-10``
================================  =================  =================
setup at SS                       -49.0 ps (52)      +4.0 ps (0)
hold at FF                        --                 +5.1 ps (0)
router markers                    --                 0
================================  =================  =================

The ECO slowed ``u_gate_l0`` (128 registers from 334.5 to 354.0 ps at SS),
put 28 hold buffers on input port branches (none refused) and changed 127
nets; its whole reroute took 50 min 23 s (peak 15.0 GB), and the route
before it 49 min 52 s.

Sign-off of that build (``signoff-idt_slice-10``, 15038d9) passed 26
checks and failed two. Setup +4.0 ps at SS, hold +5.1 ps at FF in the
functional mode, port skew 19.9 ps, 52.73 mW.

- ``slack``: hold in the shift mode from ``scan_in[0]`` to
  ``u_remap.word[39].value_reg[0]/SI``, -3.95 ps at SS and -11.1 ps at TT.
  The shift SDC gives every input a minimum of 0, while the functional one
  gives ``scan_in`` 20 ps for the top's shortest wire (27 ps at FF), and
  the flow repairs hold on the functional SDC only. Giving the shift SDC
  the same 20 ps (``signoff-idt_slice-10b``) cleared ``slack`` but failed
  ``sdc``: the specification wants the shift mode's inputs to allow a
  minimum of 0 (``input_delay/shift: scan_in[0], scan_in[1]: [0.02, 4.5]
  ns``). That change was taken back. From dbfb508 the ECO repairs the scan
  inputs' branches a second time at a minimum of 0 (``eco_shift_hold_ports``
  in ``flow/idt_slice/eco.tcl``). Run again from the routed database
  (``slice-eco-11``), it put 2 more buffers on the ``scan_in`` branches
  and its extraction read setup +0.9 ps and hold +5.2 ps. Its sign-off
  (``signoff-idt_slice-11``) passes hold in both modes at every corner
  (shift +8.5 ps at TT, +5.2 ps at FF); setup is +0.9 ps at SS.
- ``ir``: 0.556% on VSS against 0.5% (3.89 mV at ``cts_cell_3352``,
  112.2, 50.2 um); VDD 0.346%. The drop peaks along the top row of the
  channel between the two rows of macros (y 45 to 50 um, x 100 to 155 um),
  the row next to the upper macros' halo, where 2.6 to 3.9 mV stand against
  under 1 mV elsewhere in the logic. The clock tree's buffers for the macro
  block stand in that channel (``cts_cell_3339`` to ``3352``, ``BUFx12``).
  ``signoff-idt_slice-9`` read 0.360% on the same floorplan with another
  tree, so the grid there has little margin against where the tree puts its
  buffers. ``signoff-idt_slice-11`` reads the same (0.557%), and ends
  SIGNOFF OPEN with 27 checks passed and the drop in ``signoff/pending``.

The grid in the channel is complete at M5 and M6 (straps every 1.8 um, and
the M6 pair over the top row with VSS pins every 10.75 um). Below them it
is not: counted between x 100 and 160 um, every rail of the channel has 33
M2-M3 via stacks but the VSS rail on top of the top row (y 50.22 um), which
has 4. That rail, 18 nm wide, reaches 5 nm into the upper macros' 2.0 um
halo, which the macro grid takes as its own halo, and pdngen leaves the via
stacks off a rail that a macro grid's halo overlaps. The flow's own drop
analysis (``analyze_power_grid`` on ``6_final.odb`` with sign-off's
instance powers and 3 mW more on each macro, a scratch session) put its
worst point in the same row, 9.58 mV at ``cts_cell_3347``; with that row's
four tree buffers moved 10 rows down it read 6.52 mV, the next worst point
again a tree buffer in that row. Rebuilt by pdngen on the same floorplan
with the macro grid's halo at 1.9 um, the rail gets 33 via stacks and no
other rail of the channel changes. From 27d3b2a the slice's floorplan does
that, and the slice is built again from its floorplan.

The slice on the mended grid (``-12`` rows)
-------------------------------------------

Built from its floorplan on 27d3b2a, the slice repeated the ``-10`` build to
global route (-30.4 ps, 20,635 cells). Its detailed route took 1 h 0 min 51 s
on twelve threads (peak 13.9 GB) to no marker. The ECO's extraction read
-31.6 ps of setup at SS on 15 endpoints and -4.4 ps of hold at FF; its repair
ended at +6.0 ps on its own estimates, it changed 120 nets, and the block
routed again from its guides (56 min 55 s) read -2.0 ps at SS on one endpoint
(``l0_key_reg[34]`` to ``l1_stash_payload_reg[17]``: the key bit's buffer
drives 31 loads, and the wire to the stash compare's XOR takes most of its
172 ps) and hold +4.1 ps at FF.

The static drop on this grid was read by sign-off's ``ir`` group alone on the
finished database (``slice-final-12-ir``): VSS 0.314% (2.2 mV at
``cts_cell_569``, 40.9 x 3.2 um, in the logic's bottom row), VDD 0.346%,
against the slice's 0.5%. The VSS peak in the channel (0.557% on the ``-11``
grid) is gone, and the group failed only on the pending row, which was taken
out (5c9ec83).

Since the ECO routes the whole block again, the slack that its repair has
just met moves with the new routes: +6.0 ps on the repair's estimates came
out -2.0 ps. From 9c7b800 the slice's setup repair aims at +15 ps
(``eco_setup_target``), while the hold repairs keep their 5 ps floor of
setup slack, so that no port branch loses a hold buffer to the wider aim.

Run again from the same routed database (``slice-eco-13``, 9c7b800), the ECO
made the same extraction (-31.6 ps, -4.4 ps), resized 34 cells (33 of them to
a faster threshold voltage) against 21, ended its setup repair at +8.9 ps on
its estimates with three endpoints short of the +15 ps aim, put 32 hold
buffers on input port branches (none refused) and one more by the resizer,
changed 163 nets, and routed the block again in 52 min 41 s (peak 15.0 GB)
to no marker. On its extraction: setup +5.4 ps at SS (the same endpoint, now
met), hold +4.6 ps at FF, no slew or capacitance violation.

Its sign-off (``signoff-idt_slice-13``, ``make signoff-idt_slice`` on 5c9ec83,
six jobs, 12 min) ends SIGNOFF PASS with 28 checks passed and frozen,
antenna, rebuilt, levels and faults not applicable:

=====================  ===================================================
Item                   Result
=====================  ===================================================
setup at SS            +5.4 ps (``l0_key_reg[34]`` to
                       ``l1_stash_payload_reg[17]``)
hold at FF             +5.2 ps (``in_hdr[86]`` to ``l0_key_reg[26]``)
hold, shift mode       +14.4 ps at SS, +9.3 ps at TT, +5.2 ps at FF
port skew              21.9 ps at SS (limit 50)
clock slew             39.5 ps at TT (limit 60)
slew, capacitance      0.261 ns at SS (limit 0.32), 9.2 fF
static drop            VDD 0.346%, VSS 0.314% (limit 0.5%)
power                  52.73 mW at TT on the workload
DRC                    passes on 40 of the die's 200 windows (the tool's
                       sample); 18,102 markers in 13 rules that stock
                       blocks break too are not judged
=====================  ===================================================

The slice from an empty ``build/`` (``-14`` rows)
-------------------------------------------------

A build of 3a55ed8 from an empty ``build/`` fails the slice's sign-off on
one ingress path: setup at SS, ``in_hdr[8]`` to ``l0_key_reg[8]/D``,
-23.9 ps. The slice was built again from an empty ``build/`` on
a new machine with the stage inputs of 3a55ed8 through the ECO
(``make build/idt_slice/final.ready``, 00:35 to 02:16).

- Synthesis to global route repeat the ``-12`` build's figures: 16,941
  cells placed at +3.1 ps, clock tree -24.7 ps, global route -30.4 ps
  (TNS -271.6 ps) on 20,635 cells, in 10 minutes.
- Detailed route: 39 min 16 s on twelve threads, peak 14.0 GB, 0 markers.
  It is another route than ``slice-route-12b``: the ECO's extraction reads
  -29.9 ps of setup at SS on 16 endpoints and -3.5 ps of hold at FF on 11,
  against -31.6 and -4.4 ps there.
- ECO (``slice-eco-14``): ``u_gate_l0`` slowed (128 registers from 332.9
  to 352.4 ps at SS), 8 slew buffers on 5 nets, 36 cells resized (34 to
  another threshold voltage), setup repair ended at +12.8 ps on its own
  estimates, 30 hold buffers on input port branches (none refused) and 2
  from the resizer, 171 nets changed, whole reroute in 48 min 45 s (peak
  21.3 GB) to 0 markers. On its extraction afterwards: setup -25.7 ps at SS
  on one endpoint, hold +3.9 ps at FF, no slew or capacitance violation.

The failing path is the one that the clean build's sign-off names::

   30.4 1080.8 v input117/Y (BUFx2_ASAP7_75t_L)
  131.8 1212.6 v eco_cell_3/Y (HB4xp67_ASAP7_75t_R)     66.9 ps edge
   51.1 1263.7 v _26580_/Y (AO21x1_ASAP7_75t_R)
   20.1 1283.8 v grt_cell_36/Y (BUFx2_ASAP7_75t_SL)
  -25.7   slack (VIOLATED)                             l0_key_reg[8]/D

``eco_cell_3`` is a hold buffer that the ECO put on the port's branch. The
check that keeps such a buffer measures setup before the reroute, on the
repairs' estimates of the new nets; after the reroute it costs 131.8 ps
at SS, while the path's hold at FF is far from its limit (+40.4 ps even
with the faster twin below). A build whose route differs can land any
path of the ingress there, and the ECO has no step after its reroute.

From 3a980db both levels finish from a trim stage (``flow/trim.tcl``,
``make trim-LEVEL``). It reads the ECO's database and extraction and swaps
cells for their R, L or SL twins, whose LEF views differ only in the
FOREIGN name and the implant layers, so no wire moves and the extraction
stays valid. Setup is trimmed at SS up to the ECO's setup margin (5 ps),
hold at FF up to its hold margin, slew at SS down to 95% of the Liberty
limit; a swap stays only if it helps its endpoint or pin and leaves the
other kind's slack on the paths through the cell's nets at 2 ps or where
it stood.

On the same database (``slice-trim-14``, in its own session, a few
seconds): -26.1 ps before; three swaps, one for setup (``eco_cell_3`` to
``HB4xp67_ASAP7_75t_SL``, 79.2 ps; the path +31.0 ps) and two for hold;
after: setup +8.0 ps at SS (``in_hdr[16]`` to ``l0_key_reg[16]``), hold
+5.5 ps at FF, no slew or capacitance violation. Run on the routed
database before the ECO and its extraction (a scratch session, not part
of the build), the same step took setup from -29.9 to -8.0 ps and hold
from -3.5 to +4.1 ps with 48 swaps.

Its sign-off (``signoff-idt_slice-14``, 3a980db, eight jobs, 7 min) ends
SIGNOFF PASS with 28 checks passed and frozen, antenna, rebuilt, levels
and faults not applicable:

=====================  ===================================================
Item                   Result
=====================  ===================================================
setup at SS            +10.6 ps (``in_hdr[16]`` to ``l0_key_reg[16]``)
hold at FF             +5.5 ps (``l1_pass_reg[52]`` to
                       ``l0_pass_reg[52]/SI``), the same in the shift mode
hold at SS, TT         +14.3 ps, +9.3 ps
port skew              22.5 ps at SS (limit 50)
clock slew             38.2 ps at TT (limit 60)
slew, capacitance      0.261 ns at SS (limit 0.32), 9.0 fF
static drop            VDD 0.346%, VSS 0.314% (limit 0.5%)
power                  52.73 mW at TT on the workload
DRC                    passes (258 rules run)
=====================  ===================================================
