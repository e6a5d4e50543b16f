Kangaroo-IDT specification
==========================

Kangaroo-IDT translates the requester ID and PASID of every CXL.io request
that enters the switch from one of its eight host ports. Each port has its own
slice (``idt_slice``), which looks the request up in a two-way cuckoo table
and rewrites the header one cycle after another, six cycles after acceptance.
The top (``idt_top``) holds the eight slices, the table-maintenance engine
that inserts and deletes entries for the fabric manager, the register ring
node, and the clock, reset and scan roots. The block is built in ASAP7 for
1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with the slices hardened and
placed eight times in an L-shaped top.

What is seen at the ports and registers is in the interface specification
(``interface.rst``). This document gives the design behind it: the table,
the pipeline, the engine, the clocks and resets, the floorplan and the power
grid, and derives their sizes and margins.

Table
-----

A slice holds 2,048 entries: two ways of 512 buckets of two slots. An entry
is one 64-bit macro word (key, valid, translated PASID, remap index, parity).
The table sits in eight ``fakeram_256x64`` macros, 131,072 bits, the same as
the four 256x128 macros that the first plan used. That shape is withdrawn in
the current memory release, and ``make setup`` builds the run-time platform
without any of its views, so it cannot be used by mistake.

Macro ``u_ram_w{way}_b{bank}_s{slot}`` holds slot ``slot`` of every bucket of
its way and bank. Bucket bit 8 picks the bank and bits 7:0 are the address. A
lookup reads both slots of one bucket in each way, so it enables the two
macros of the right bank in each way, four of eight. A write touches one
macro, one word, with no read-modify-write.

The buckets come from two fixed H3 hashes of the 36-bit key. H3 is linear,
so full rank of a whole matrix does not spread structured keys. A switch
meets keys whose low bits of both fields vary together, such as the
functions of a bus with a few PASIDs each, so the rank rule takes every set
of 2,048 keys made of an aligned run of requester IDs (in steps of 1, 2, 4,
8, 16, 32 or 256) and an aligned run of PASIDs (in steps of 1, 2, 4 or 8).
On the 11 key bits that vary in such a set, each matrix must have rank 9,
and the two stacked rank 11. Each bucket of each way then takes exactly 4 of
the set's keys, and no two keys share both buckets. The rule includes the
runs of one field (512 PASIDs under one requester ID, or 512 requester IDs
under one PASID). The matrices, the victim LFSR and the default kick limit
are chosen by the reference model (``model/``). The 85% fill holds for
random keys and for every set that the rule covers (for example 256
requester IDs with 8 PASIDs each), which the fill study below fills to at
least 1,952 entries at stash depths 16 and 30. Strides of 64 and 128
requester IDs, and PASIDs in steps of 16 or more, are outside the rule.

The stash is a small flop table of entries in flight or parked. Its depth is
the parameter ``STASH_DEPTH``, which the architecture allows from 16 to 30.
It is the only part of the slice whose size can move, and throughput does
not depend on it. We set it to 30 (see Size below).

The remap table is 64 words of 16 bits in flops, written by the fabric
manager through ``remap_write``. An entry's remap index picks the requester
ID that replaces the one in the header.

Slice pipeline
--------------

A header is accepted at edge A and sampled on the slice's outputs at edge
A+6. Six registers follow acceptance:

=====  ====================================================  ====================================
Stage  Work in the cycle                                     Registered at its end
=====  ====================================================  ====================================
L0     accept                                                header, key
L1     both hashes, bank decode, macro address and enable;   stash hit, parity and payload, bank
       stash compare and select against every entry          bit; the macros take the address
L2     macro read, bank select                               both ways' buckets (256 bits)
L3     four key compares with valid and parity, merge with   hit, miss, parity error, payload
       the stash result
L4     remap table read, header rewrite                      rewritten header
L5     egress register next to the south pins                drives ``out_*``
=====  ====================================================  ====================================

The limit is seven cycles, so one cycle is spare. It is kept for the top's
wires and will be spent only with a timing report as the reason.

The stash is compared in L1, the cycle in which the macros take the address.
A lookup therefore sees the stash and both ways as they stood after one edge.
The engine writes every new location before it clears the old one, and the
stash copy of a moving entry exists from at least one edge before its old
slot is overwritten, so every live lookup finds the entry in a way or in the
stash. This is also why the stash compare must finish in one cycle: a stash
write made by a relocation must be visible to the very next lookup.

The bank select sits inside L2, after the macro's clock-to-output, so the
rebank onto 256x64 macros adds no stage. L3's outputs are qualified by the
stage valid, because an idle macro drives X.

Cycle budgets at the slow corner
--------------------------------

Every register-to-register path has 1,000 ps less 30 ps of setup
uncertainty, with 5% late derate on cells and wires and 10% on the macro,
whose only timing view is typical. The estimates below are from the Liberty
tables and wire figures. The placed figures are in the run records.

=============================  ===============================================  =========
Path                           Content                                          Estimate
=============================  ===============================================  =========
L0 to macro address (L1)       clock-to-output, nine-bit XOR of up to 36        about
                               inputs, address fan-out, 50 ps macro setup       500 ps
L0 to stash result (L1)        key fan-out to 30 entries, 36-bit equality,      about
                               one-hot select of 64 bits                        640 ps
macro to L2 register           218 ps clock-to-output (240 ps derated), bank    about
                               select, wire in the pin channel                  400 ps
L2 to L3                       four 36-bit compares, parity of 64 bits, merge   about
                                                                                700 ps
L3 to L4                       64-entry remap read, 128-bit rewrite             about
                                                                                550 ps
=============================  ===============================================  =========

The stash compare is written as a flat XOR and reduction tree with a one-hot
AND-OR select, never a priority chain, because 30 entries in series would not
fit. The key is registered in L0 with copies where the fan-out needs them.

The macro inputs have a 50 ps hold requirement at every corner. Launching
registers sit in the pin channels, a few micrometres from the pins, so hold
is met with delay cells on the macro inputs in the channels. Their count is
in the placement record.

Update slot
-----------

The macros have one port. A lookup needs it in L1 of every header, and the
engine's ``probe``, ``read`` and ``write`` need it once each. The slice makes
a free L1 cycle by dropping ``in_ready``, a register, for one cycle. With
the ingress busy it does so at most once in any 32 cycles, so an update
waiting behind full traffic waits at most 32 cycles and lookups keep 31 of
every 32 cycles. With the ingress idle, an update takes the next free cycle
and ``in_ready`` stays high. Stash and remap-table operations need no slot.

Engine
------

The engine runs one fabric-manager command at a time, for one slice, through
that slice's update port. An insert probes the key, parks the new entry in a
free stash slot, and then moves it into a free slot of either candidate
bucket, or kicks a victim into its other bucket and repeats with the victim,
up to the kick limit. A kick needs a second free stash slot, because the
victim is copied into the stash before its slot is overwritten. An entry that
cannot be placed stays parked in the stash, where lookups still find it.

Parked entries would otherwise stay in the stash for ever. After a fill to
the first refusal, when every stash slot holds a parked entry, deleting
entries from the ways frees table slots that nothing would use, and every
later insert would be refused at about 40% fill. So the engine runs a drain
pass after every delete and before it refuses an insert: each parked entry is
tried once against its two buckets and moved into a free slot.

A slice that loses parity on an entry treats it as follows. A lookup that
matches a parity-failing copy anywhere reports a miss with ``out_perr``. A
probe reports every copy with its parity flag, so an insert overwrites a bad
copy in place and a delete clears it. A kick never copies a parity-failing
victim: its slot counts as free, and its location is kept in the sticky
``ERROR`` register for the fabric manager.

An insert on a loaded slice takes at least 128 ns: a probe and a write each
wait up to 32 cycles for a slot, and stash operations take a few cycles each.
The ring can write a command every 30 ns, so the 16-entry command FIFO can
fill, and a command written then is answered busy. A command is also answered
busy while 255 results are owed. Sequence numbers count modulo 256, so with
256 owed the next sequence number would equal the oldest undelivered one,
which the ring node cannot tell from none owed.

Clocks and crossings
--------------------

``clk_core`` (1.0 GHz) clocks the slices and the engine. ``clk_ring``
(100 MHz) clocks the ring node and is asynchronous to ``clk_core``. The only
paths between them are the two 16-entry Gray-pointer FIFOs and the reset
indications, each through a two-register synchronizer. In timing, each is
bounded by ``set_max_delay -ignore_clock_latency`` of at most 1.0 ns, the
delay one pointer bit may take to reach its first synchronizer stage, with
the hold check removed.

The ``shift`` mode runs both clocks at 100 MHz with ``scan_en`` high. Full
scan uses muxed scan flops with synchronous resets and no lockup latches,
because no chain mixes clocks: two chains in each slice, one in the top for
each clock, 18 in all. Clock gates are ``ICGx1_ASAP7_75t_R`` behind the
wrapper ``idt_clock_gate``, with their test enable on ``scan_en``. The macro
wrapper holds the enable and write enable low while ``scan_en`` is high.

Resets
------

Each pin reset is synchronized by two registers in its own clock and then
pipelined, and every register uses that synchronous reset. A reset of one
domain empties both FIFOs. The side in reset closes its ports and raises its
reset indication first, and clears its pointers only after the other side
has acknowledged that it has closed its own ports. Clearing the pointers at
once is not safe: the pointer and the reset indication cross in separate
synchronizers, and a reader that sees the write pointer return to zero a
cycle before the reset indication finds the FIFO non-empty and runs a stale
command again.

=====================  ==========================================  =========================
Reset                  Internal reset lasts until                  Minimum pin length
=====================  ==========================================  =========================
``rst_core_n``         the ring side has acknowledged, and every   4 ``clk_core`` cycles
                       slice has finished its 256-cycle walk
``rst_ring_n``         the core side has acknowledged              4 ``clk_ring`` cycles
``rst_n`` (slice)      its walk ends                               2 ``clk_core`` cycles
=====================  ==========================================  =========================

The pin minimum is the two synchronizer registers plus a cycle of margin for
a pulse that just misses an edge. Everything longer (the handshake across
the crossing, 3 to 5 cycles of the other clock, and the clearing walk) is
held by the design itself, so a pulse of the minimum length clears every
clock, pipeline and handshake that it must. The core counts as in reset
until the handshake and the walk are done, and ``igN_ready`` is back within
256 ``clk_core`` cycles plus 10 ``clk_ring`` cycles after its pin rises.

Port budgets
------------

Budgets count from the mean clock arrival at the registers. The top's are
the specification's: 400 ps input on ``igN_*``, 500 ps output on ``egN_*``,
4.5 ns on the ring and in shift mode.

The slice's follow from the top floorplan. The top has no registers between
its pins and the slices, so each budget is the top's plus its wire.

=============  ==========  ========================================================
Slice ports    Budget      Derivation
=============  ==========  ========================================================
``in_*``       700 ps in   400 ps outside the top, up to 300 ps of wire and repeaters
``out_*``      750 ps out  500 ps outside, up to 250 ps of M7 wire and repeaters;
                           ``in_ready`` the same
``upd_*``      500 ps      registered at both ends, up to 400 um from the engine
``rst_n``      500 ps in   from the top's reset pipeline
``scan_in*``   700 ps in   as ``in_*``, with a minimum of 20 ps (the top's shortest
                           wire to it takes 27 ps at FF); 4.5 ns in ``shift``
``scan_out*``  750 ps out  as ``out_*``; 4.5 ns in ``shift``
``scan_en``    400 ps in   the top's; 4.5 ns in ``shift``
=============  ==========  ========================================================

The ingress of the slices in column 1 rows 0 and 1 runs about 390 um from
the west edge, through the west channel, a horizontal channel and the channel
between the columns, so it gets 300 ps of the 570 ps between the top's input
budget and the setup edge. The first top placement, with 200 ps, missed by
up to 150 ps there.

The egress of the slice in column 0 row 5 is the longest top path, about
540 um of M7 to the south edge, in six segments of 107 um between the
repeaters that stand in the horizontal channels. Estimated from placement
with the kit's average wire (32 ohm/um, 0.17 fF/um), a segment takes about
65 ps with SLVT repeaters, so the six take about 390 ps. On M7 (12.5 ohm/um)
a segment takes about 45 ps once routed. This plan first gave the slice's
outputs 850 ps, leaving the slice 120 ps; the slice's constraints have had
750 ps from their first version, which leaves the slice 220 ps and the top
250 ps of wire, less than column 0 row 5 needs. The table above gives the
constraints as built.

Each slot's egress has the same budget, 250 ps of top wire and repeaters,
and a repeater in every channel that it crosses: the one below the slice's
pins, and the last at the south edge as the port's buffer. One repeater a
channel is what the placement estimate, which times every signal wire with
the platform's average layer (32.3 ohm/um), and the routed M7 agree on; with
one every other channel, repair split each 214 um segment again and the egress
of column 0 row 5 missed by 348 ps (``runs/top_place.rst``). The egress of
slices 5 to 7 also crosses the engine slot, whose own logic takes M7 there,
so that leg runs lower: on the final top of 43c916d, slice 7's ran 67 um on
M3 and 37 um on M5 (3.05 kohm extracted, against 1.5 to 1.8 kohm for a leg
over a slice on M7). Its stage took 61.0 ps at SS, and the chain's stages
fit about 28 ps plus 0.64 ps per kohm-fF of the leg (48.2 and 61.8 ps
against 47.8 and 61.0 ps on the two 17 fF legs), so a repeater halfway
across the slot would give two stages of about 34.5 ps, 7 ps more than
one. The chain keeps one repeater a channel. The top's part
of each slot's worst egress path, measured on the top of 158a9c5 after the
clock tree with placement estimates and after global route with its
estimates (``runs/top_route.rst``); the budget is 250 ps:

======  ======  ===========  =========  ===========  ========  ===========  ========
Slot    Slice   Wire to the  Repeaters  Top part     Slack     Top part     Slack
                south edge              after tree             global rte
======  ======  ===========  =========  ===========  ========  ===========  ========
c0 r0   0       12 um        1          36 ps        +298 ps   35 ps        +295 ps
c1 r0   1       12 um        1          33 ps        +325 ps   33 ps        +316 ps
c0 r1   2       119 um       2          105 ps       +200 ps   97 ps        +217 ps
c1 r1   3       119 um       2          103 ps       +237 ps   86 ps        +248 ps
c1 r2   4       226 um       3          180 ps       +174 ps   149 ps       +205 ps
c0 r3   5       333 um       4          256 ps       +95 ps    229 ps       +125 ps
c0 r4   6       440 um       5          308 ps       +58 ps    324 ps       +39 ps
c0 r5   7       547 um       6          362 ps       -14.5 ps  311 ps       +34.7 ps
======  ======  ===========  =========  ===========  ========  ===========  ========

At global route (``top-grt-5``), with the repairs of that stage and M7's own
resistance, every slot's egress meets.

After the tree, rows 3, 4 and 5 of column 0 are over the 250 ps, by 6, 58
and 112 ps, and yet only row 5 misses, by 14.5 ps: the slices' registers are
clocked about 120 ps ahead of the top's reference register (a slice's clock
pin at 334 to 360 ps and its insertion delay 255 to 332 ps, against the
reference at 769 ps at SS), which every slice output gains and every slice
input loses. The budgets of the slice and the top add up only if the slices
are clocked at the reference; then those three rows miss by about as much as
they are over, unless their wire gets faster or the slice's outputs earlier.
That is open. Repair upsizes the repeaters to ``BUFx12f`` SLVT, and the rest
is left to repair on global routes, where M7's own resistance is used, and
to the ECO stage on extracted wires.

Scan ports. The slice's scan budgets were the top's (400 ps in, 500 ps out,
minimum 0), without the top's wire, unlike its ingress and egress. Slice 1's
``scan_in[1]`` therefore had two hold buffers (234 ps at SS) inside the
slice, since its first flop is clocked 40 ps after the slice's mean, and the
top, whose wire from the west edge to that pin takes about 240 ps, missed by
82.5 ps after the clock tree (``runs/top_route.rst``). The slice's scan
inputs now have the ingress's budget, 400 ps plus 300 ps of top wire, with a
minimum of 20 ps under the 27 ps that the top's shortest wire to a slice's
``scan_in`` takes at FF (``top-grt-5``), and its scan outputs the egress's
750 ps. A scratch slice built to its clock tree with these budgets needed
one hold buffer on ``scan_in[1]`` instead of two (``slice-cts-scan``).

The slices' output budget has no room to give back to the top's wire: the
slice's egress meets its 750 ps by 26 ps at SS (``signoff-idt_slice-5``).

Each level's budgets count from its own registers, which is how sign-off
measures them. Sign-off times the top with the slices as blocks by their
Liberty views, so the top's reference is the register nearest the mean
arrival of the top's registers alone. A slice's reference is taken over the
slice's registers without the macros. The flat check adds the paths inside
the slices to what the top's sign-off judges, so it must time the top's
ports against the same reference. It sees every register, though, and taken
over all of them the reference lies about 20 ps away, which would move every
top budget by that much. The check therefore stops the clock at the slices'
clock pins while it reads the top's constraints. Where the slices'
registers are clocked apart from the top's, flat timing shows it as slack on
the paths through the slice ports.

The flat check judges setup and hold at SS and at FF, in both modes. Hold
out of a slice needs the flat view at both corners, because sign-off reads
it through the model's clock-to-output tables, which give one delay for early
and late paths alike. From slice 0 to ``eg0_hdr[1]`` they read hold at FF
17 ps better than flat timing (``own-21``), and the skew across the slice
ports is largest at SS (-192.0 ps flat, ``own-20``).

Slice models at the top
-----------------------

The top times each slice by its Liberty model (``flow/views.tcl``), which
gives every input pin one setup and one hold value, taken with an ideal slew
at the pin and an ideal clock at ``clk_core``; only the clock-to-output arcs
depend on a load. Where the top's wire brings a slow slew to a slice pin, or
its tree a slow clock, the model and the flat analysis part. On the final top
of 43c916d (``own-10``, read again in scratch sessions of this plan):

- 239 slice input pins saw more than 320 ps of slew at SS: the update bus
  from the engine port up to 953 ps, unbuffered inverters driving it over
  300 um, and the ingress of slice 4 up to 440 ps. There the flat analysis
  missed by 46.1 ps (``upd_data[51]`` into slice 7) and 10.5 ps
  (``ig4_hdr[38]``, whose slice-side hold buffer took 375 ps from a slow
  edge) on paths where the model read +227 and +293.6 ps.
- The slices' clock pins saw up to 137 ps of slew. Hold from ``ig5_hdr[92]``
  into slice 5 read -1.6 ps flat and +11.8 ps through the model at FF,
  13.4 ps apart.

So the models carry ``max_transition`` 320 ps on every input pin
(``flow/liberty.tcl``), the library's own limit for a cell pin, which the
top's repairs keep and sign-off checks; on that top's global placement the
place stage's repair then found 312 slew misses instead of 118 and inserted
647 buffers instead of 57, at the same worst slack (-65.3 ps). The top's
hold checks at the slice pins took 20 ps more uncertainty than the SDC gives
the clock, to cover the 13.4 ps, until the models carried measured checks
(below).

The single values had a second fault. ``write_timing_model`` leaves the
SDC's on-chip derates out of them: on the slice of 9c3fc02 every one of the
868 checks of the SS model equals, within 0.05 ps, the same check measured
on the slice with the derates unset, and models written with the derates
unset or swapped are identical to the stock one. With the derates, the
setup at ``upd_valid`` is 25.3 ps against the 10.8 ps written, and 36.3 ps
at a 40 ps edge; the hold values rise by about 20 ps as well. The finished
top of 9c3fc02 read the path from the engine port into slice 7's request
clock gate at +8.3 ps through the model and -15.0 ps flat (``own-20``,
``runs/top_route.rst``).

So the views session now measures each input's setup and hold on the block
(``flow/liberty.tcl``, ``flow/views.tcl``): every input delayed 0 from its
clock's edge at the clock port, no clock uncertainty, the SDC's derates, and
the check read as the period less the worst max slack, or as the negative
of the worst min slack, for each data edge. It does so over data slews of 5,
40, 80, 160 and 320 ps at the pin and clock slews of 5, 40 and 80 ps at the
clock pin, and writes the results as tables in place of the single values.
Measured again at an ideal edge without derates, every check must repeat the
written value within 0.05 ps, or the session stops. With the new SS model the
top of 9c3fc02 reads ``upd_valid`` into slice 7 at -13.1 ps and ``in_hdr[5]``
into slice 1 at -0.8 ps, against -15.0 and -3.9 ps flat. The hand-off models
are written the same way; pins checked against two clocks (the top's
``scan_en``) and the top's pin resets, which count from a
``set_max_delay -ignore_clock_latency``, keep the written values. Hold
agrees as well: from ``ig5_hdr[0]`` into slice 5 the FF model reads +20.3 ps
and flat timing +20.8 ps (+32.0 ps through the old model), so the extra
20 ps of hold uncertainty at the slice pins was taken out. Kept, it gave
the top's clock tree stage 1,427 hold buffers on the new models against 318
on the old ones (``top-cts-22``, ``top-cts-20``).

Slice clocks at the top
-----------------------

The top's tree reaches the slices' clock pins at 346 to 421 ps and the
top's own registers at up to 807 ps (``top-cts-7``, ``top-grt-7``), so the
slices' registers are clocked about 120 ps ahead of the top's reference
register. That offset is a budget: every slice output gains it and every
slice input loses it. One offset for all eight slices cannot serve both
columns. The slack of each slice's worst path through each group of its
pins, read on the database of ``top-grt-7`` with placement estimates
(``top-grt-7-ports``; ``flow/check/slice_ports.tcl``), in ps, setup at SS
and hold at FF:

=====  ====  ========  =======  =======  ========  =========  =========  =======
Slice  Slot  Clock     Ingress  Egress   Update    Update     Scan in    Ingress
             pin (SS)  setup    setup    in setup  out setup  setup      hold
=====  ====  ========  =======  =======  ========  =========  =========  =======
0      c0r0  392.0     +149.1   +334.9   +239.3    +163.4     +77.1      +31.5
1      c1r0  376.5     -19.4    +158.3   +192.6    +60.9      -37.6      +144.4
2      c0r1  421.2     +175.6   +234.7   +385.9    +362.1     +180.0     +24.5
3      c1r1  399.2     -23.0    +132.8   +282.5    +181.8     +16.9      +148.4
4      c1r2  385.5     +22.2    +186.8   +274.7    +94.0      +88.6      +132.5
5      c0r3  362.7     +122.8   +137.9   +261.6    +274.8     +170.9     +40.2
6      c0r4  381.6     +140.2   +23.3    +214.9    +141.1     +110.5     +27.2
7      c0r5  394.1     +128.4   -55.0    +84.5     +0.2       +45.4      +24.5
=====  ====  ========  =======  =======  ========  =========  =========  =======

Column 1's ingress runs about 390 um and misses; its egress is short and
keeps 61 ps or more on every group of outputs. Column 0's ingress is short
and its egress long. The slices of column 1 (1, 3 and 4) are therefore
clocked about 60 ps later than the tree leaves them: after the tree, a chain
of ``BUFx4`` LVT buffers stands at each of their clock pins until the pin is
that much later (``flow/idt_top/clock.tcl``; a trial on the tree of
``top-cts-7`` took 3, 2 and 2 buffers for +70.5, +57.2 and +55.0 ps).
This trades up to 60 ps of their output slack for their inputs, and costs
their inputs as much in hold, less at FF, where their ingress keeps 132 ps
or more. Column 0 keeps the tree's clock; the egress of rows 4
and 5 is left to repair at global route, where M7's own resistance is used
(+34.7 ps on row 5 at ``top-grt-5``). Clocking slice 7 earlier would need
its own branch of the tree and is not done. The estimate here is placement's;
global route read slice 1's ingress 37 ps worse, so the result is judged at
global route.

On the rebuilt top, whose stages time setup into the slices with the
clock's 30 ps of uncertainty (ef5bdfa), global route left slice 1's scan
input at -29.8 ps (``top-grt-18``). That path is the planned scan repeaters
alone, already ``BUFx12f`` SLVT, and global route lays its legs on M2 and
M3, whose resistance is above the 32 ohm/um that placement assumes, so no
repair is left on it. Slice 1's update outputs read +12.4 ps there and
pass through gates and LVT buffers that repair can still swap. Slice 1's
pin is therefore delayed 90 ps instead of 60. Slice 7's update and scan
inputs read +0.6 and +1.2 ps with its outputs at +100.1 ps or more, so its
pin is delayed 20 ps (two buffers, +36.4 ps on that tree). At global route
(``top-grt-19``, ``runs/top_grt19_ports.csv``, global-route wires) slice 1
then reads +9.9 ps on its ingress, +6.0 ps on its scan input, +7.0 ps on
its update outputs and +66.2 ps on its egress, and slice 7 +28.5 ps or more
on its inputs and +48.2 ps on its egress. On the extracted wires after the
ECO, slice 7's egress misses by 69.5 ps (``top-eco-19``): the long egress
legs read 111 ps slower extracted than on the global routes
(``runs/top_route.rst``).

Where that time goes was measured on the same top. The detailed routes
follow their guides, and extraction's resistance follows the platform's
layer values (12.5 ohm/um on M7). What the estimate leaves out is the
coupling: a leg over a slice runs about 107 um of M7 on the next track to
a neighbour, 12 to 17 of its 21 fF are coupling, and the extraction puts
all of it at the leg's far end, behind the whole run's resistance. With
that coupling halved in a copy of the extracted parasitics, slice 7's path
from pin to port took 327.6 ps instead of 448.6 ps. The egress budget of a
long slot is therefore a budget of neighbours as much as of length: on the
extracted wires the six legs took 57 to 122 ps each at SS, with the
repeater (57 ps all on M7 over slice 2, 122 ps with a detour on M6 over
slice 5), and 42 to 90 ps with half their coupling. At the slice pins of slices 6 and 7 (26 to 99 um
into the slot) their egress meets the update buses of the slices above the
engine slot (52 to 137 um), which fill M7 over slices 5 and 6, while 0 to
30 and 160 to 190 um carry almost nothing.

Two measures follow. The ECO stage gives every net over 50 um on a path
still failing after its repairs three times the minimum spacing on M4 to
M7 and routes it again (09a1c05). And the egress of slices 6 and 7 can get
lanes of its own between 2 and 50 um into column 0, interleaved about
three M7 tracks apart in the order of the slice pins, with the repeaters
and ports on the lanes. That change to ``flow/idt_top/floorplan.tcl`` is
kept as ``runs/egress_lanes.patch`` and is not yet in the flow, so that the
routed ``-20`` top stays the flow's own. On global routes
(``top-grt-20lane``) it took the detours of long legs from 51 to 4 and
slice 7's path from pin to port from 317.2 to 285.6 ps, jog included; its
gain on extracted wires is to be measured on a routed top.

Floorplan
---------

Slices route on M1 to M6 and the top on M7, and M8 and M9 carry power. Over
a slice the top has only M7, which runs vertically, so vertical transport
over slices is free and horizontal transport needs a channel.

Slice. The outline is 190.08 um by 95 um. The first one, 180 um wide, was
sized from placement, and routing then found about 510 um2 more of clock tree
and hold buffers, so the width was set for 52% utilization of the routed
block (standard cells, taps and macros over the core). The
eight macros, 16.72 um by 42 um each, form two rows of four at the east end,
one row for each bank. The macro pins are all on one edge, so each row holds
two facing pairs (FN then N), and every pin edge faces a pin channel: channel
1 serves way 0 and channel 2 way 1. The channels hold each way's read
registers, bank select and hold delay cells. The datapath runs west of the
macros from the ingress pins on the west edge toward the egress pins on the
south edge, with the stash and the remap table between. The update port pins
are on the north edge.

=====================================  ===========================
Slice area at 52%                      um2
=====================================  ===========================
core (189.0 x 93.69)                   17,707
at 52%                                 9,208
macros (8 x 702)                       5,618
room for cells and taps                3,590
=====================================  ===========================

Top. The outline is an L: the bounding box, 404.514 um by 654.21 um
(264,635 um2), with its north-east quarter removed, because the switch's port
routing table sits in the notch (190.6 um by 321.5 um), which leaves
203,353 um2. It is a grid of two columns and six rows of slice-sized slots with
12 um plain channels between them and along the north edge, where the
update port pins of column 0 row 5 and the ring pins need one. Column 0 holds rows 0 to 5 and column 1
rows 0 to 2, counted from the south. The slots start at x 11.904 and
213.888 um and at y 11.904 um plus 106.944 um a row, on a 0.192 um grid where
the slices' M5 and M7 tracks meet the top's. Slices stand in eight slots. The ninth,
column 0 row 2, next to the inner corner, holds the engine, the ring node,
the crossings and the reset and clock roots, and its spare area takes decap.
Channels hold routing and repeaters only.

=========================  ==================================================
Interface                  Route
=========================  ==================================================
ingress, west edge         each slice's bus enters at its own row; column 1
                           row 2 crosses the engine slot, column 1 rows 0
                           and 1 cross in the horizontal channels
egress, south edge         vertically on M7 over the slices below, with
                           repeaters in the channels and the engine slot
update ports               from the engine slot, point to point, registered
                           at both ends, 400 um at most
ring                       north edge of the west leg, vertically on M7
clocks, resets, scan       west edge at the engine slot
=========================  ==================================================

Power
-----

Each slice has M1 and M2 rails and M5 and M6 straps. The top has an M8 and M9
mesh over the whole L, fed at bumps on M9. The bump columns stand 50 um apart,
centred across the die, and each column has a bump every 25 um, VDD and VSS
in turn, so that each rail has one every 50 um in each direction and both
rails reach the east edge and the notch alike. The L holds 80 VDD and 76 VSS
bumps. Each is modelled as source points along every M9 strap of its net
under its 16 um pad. M7 straps join the mesh to the slices' M6 supply pins and to the
top's own rails. The static drop limit of 3% is taken at the typical corner
(0.7 V), where the workload's power is measured, so it is 21 mV, and it is
shared out as 0.5% inside a slice and 2.5% at the top, because the
drops of the levels add.

The drop analysis, sign-off's and the flow's alike, draws a hardened block's
current at the centre of each of its pin shapes. The first slice abstract had
pins that ran the whole length of each M6 strap, so every slice drew its
75 mA at the middle of its width, 10 to 23 um of M6 away from the nearest
top strap, and the top dropped 10.8% (``signoff-idt_top-2``). The flow's own
analysis of that floorplan gave 10.3%. So each supply pin is now a short
piece of M6 strap, 0.944 um long and centred under the top's M7 strap of its
own net, and the top's strap pairs stand on every column of pins:

=====================  ====================================================
Slice supply pins      M6, every 10.752 um (168 M7 tracks) from 8.192 um,
                       17 columns, on the 16 strap rows of each net more
                       than 4 um from the north and south edges, 272 a net
Top M7 over a slice    a pair (VDD, VSS) on each pin column, 0.544 um wide
                       with 0.544 um between, ending at the outer pin rows,
                       clear of the signal pins on both edges
Top M7 elsewhere       the same columns across the horizontal channels and
                       the engine slot, and a pair down each vertical channel
Top M8                 2.0 um wide, 1.0 um apart, every 13.368 um (an eighth
                       of the 106.944 um row pitch), a pair along every
                       horizontal channel
Top M9                 2.0 um wide, 1.0 um apart, every 12.5 um
=====================  ====================================================

The grid is sized from the current. At the workload the slices draw
52.86 mW each (``signoff-idt_slice-4``), 24 mW of it in the macros, and the
top's own cells about 16 mW, so each rail carries 627 mA, 75.5 mA of it into
each slice. Over a slice that is 4.2 uA/um2, or 10.5 mA for each bump. The
kit's extraction rules give M6 and M7 0.38 and 0.40 ohm a square, M8 and M9
0.34 and 0.36, V6 and V7 8.2 ohm a cut and V8 6.3. M8 and M9 are at most
2.0 um wide with 1.0 um between wide straps, and the widest M7 in the
technology's width table is 0.544 um.

=============================  =====================================  ========
Element                        Estimate                               Drop
=============================  =====================================  ========
M8 and M9 mesh, from a bump    2.25 ohm a square in each direction    4 to
                               (2.0 um in 13 um), 10.5 mA spreading   8 mV
                               over a 50 um cell from the 16 um pad
                               (low) or from one crossing (high)
V8, M9 to M8                   about 2.6 mA through each crossing     0.1 mV
                               of about 200 cuts
M7 strap over a slice          4.44 mA a pin column, 51 uA/um over    0.9 mV
                               its 87 um, 6.7 um to the nearest M8
V7, M7 to M8                   0.6 mA a crossing                      0.2 mV
V6, M7 to a slice pin          0.28 mA a pin, about 12 cuts           0.2 mV
Top, in all                                                           5.4 to
                                                                      9.4 mV,
                                                                      0.8 to
                                                                      1.3%
Slice, M6 to its cells         0.24% measured with whole-strap pins,  about
                               plus up to 5.4 um of M6 to a pin       0.3%
=============================  =====================================  ========

The first mesh (1.6 um every 25 um on M8 and M9) had 5.6 ohm a square and
alone would take about 10 mV, half the top's share. With the pin pieces and
that mesh the flow's analysis gave 1.41% on VDD and 1.50% on VSS; with
2.0 um every 9 um it gave 0.45% and 0.48%. The chosen pitch leaves the
estimate at about half of the top's share, with half of the M8 to M9 vias
that the 9 um mesh needs. The macro block draws 34 mA of each slice's
75.5 mA over about 88 um of its width, about the same current for each
micrometre as the logic west of it (0.38 against 0.41 mA/um), so the pin
columns are evenly spaced.

On a placed top with early slice views the flow's analysis gave 0.95% on
VDD and 1.34% on VSS (``runs/top_power.rst``). The flow checks the placed top
against its share before detailed routing
(``build/idt_top/3_place_ir.txt``), with each slice at 53 mW and the bumps of
the sign-off source list. The slice's own sign-off run measures its share
with the pin pieces as its only sources. M7 straps take about 14% of the M7
tracks over a slice.

Rows along the slices' edges. A channel row reaches the mesh only where an M7
strap crosses its M1 and M2 rails, which are 18 nm wide. The rows within
2.0 um of each slice's north and south edges are cut (the keep-out around
each slice is 2.0 um there and 1.08 um on the west and east), and the M7
straps stop 1.46 um outside the edges, two rows short of the keep-out, so
that the outermost rail of every channel has its via stack. On a placed top
with views of the routed slice, the update buses' repair buffers stood 16 to
a group at the middle of column 0 in rows whose rails reached a strap only
along 100 um of rail, and the flow's analysis gave 7.23% on VDD; with those
rows cut but the straps ending 2.0 um out, the outermost row's rail still had
no via (a strap's last via stands a rail short of its end) and gave 2.43%;
with the straps ending 1.46 um out it gave 1.00% on VDD and 1.11% on VSS
(``runs/top_power.rst``). Each horizontal channel keeps 8 um of rows.

Size
----

The first estimate was about 24,000 placed cells for each slice and 14,000
for the top's own logic. Trial synthesis and placement came out smaller,
because the stash compare and the flop tables map more tightly than
estimated and the top needs one response register set rather than eight.
The stash depth is set to its bound of 30, because that gives the most fill
margin. The planned sizes are corrected to the figures below, which the
run records keep current.

====================  ==========  ============  ===========================
Level                 Estimate    Synthesized   Placed (without taps)
====================  ==========  ============  ===========================
slice, stash 24       24,000      not kept      15,447
slice, stash 30       24,000      16,744        17,281
top, own logic        14,000      12,533        about 19,500
====================  ==========  ============  ===========================

Synthesized counts are the flow's netlist (``build/NAME/1_synth_stat.txt``)
with the macros, and placed counts are after buffering and repair, without
taps. The top's placed count includes the repeaters in its channels.

The whole design is therefore about 8 x 17,300 + 19,500, or 158,000 placed
cells with the 64 macros, against the 206,000 first planned.

Verification
------------

The reference model (Tcl, ``model/``) defines lookup, the hashes and the
engine. The protocol models (rumur, ``make model``) check the engine's
operations against concurrent lookups, the slice pipeline cycle by cycle,
and the reset handshake of the crossing FIFOs. Two self-checking benches are
written from this specification: a slice bench that drives the update port
itself, and a top bench that works through the ring. Both print the
throughput and latency figures, and the top bench prints the fill at the
first refused insert. The project's own scripts cover scan shift through
every chain, a four-state reset check, flat timing across the hierarchy, and
the floorplan and scan targets.

.. include:: fill_study.rst

.. include:: protocol_models.rst
