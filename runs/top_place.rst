Top placement
=============

Runs ``top-place-1`` (commit 7d90117) to ``top-place-10`` (commit a0d0ce1):
``make place-idt_top`` at 8 threads, 6 to 12 minutes each, on the placed
slice's abstract and timing views.

The L outline is 383 um by 642 um with its north-east quarter removed and
12 um channels. The slices stand in the slot map slice 0 (0,0), 1 (1,0),
2 (0,1), 3 (1,1), 4 (1,2), 5 (0,3), 6 (0,4) and 7 (0,5), given as (column,
row) from the south-west, and the engine, ring node, crossings and reset
roots in slot (0,2). The pin placer stops on the L outline, so the pins are
placed by our own script, and global placement diverges on a fence region,
so the top's own logic is held in its slot by placement blockages that are
removed before repair.

=============  =======  ========  ============  ========================================
Run            Commit   WNS (ps)  TNS (ps)      Worst path
=============  =======  ========  ============  ========================================
top-place-1    7d90117  -540.5    -194,149      engine: ``issue_slice`` through the stash
                                                search to ``shadow_row``, 25 levels
top-place-2    d108649  -2,159.5  not kept      slice 4 egress; engine hash -1,022
top-place-3    d108649  -764.0    not kept      engine entry parity; slice egress -527
top-place-4    441beee  -2,196.0  -139,148      slice 4 egress to ``eg4_hdr``
top-place-5    6787d24  stopped   --            legalization: repair resized fixed repeaters
                                                in place (DPL-0033, 414 overlaps)
top-place-5b   6787d24  -640.8    -21,831       engine response parity tree; ``eg7`` -427
top-place-6    6787d24  -1,701.4  -695,038      engine spread over the channels of rows 3
                                                to 5
top-place-8    4101d7f  -749.5    -287,160      engine issue to the stash shadow
top-place-9    4101d7f  -422.5    -1,318        ``scan_out[15]``; ``eg7`` -36.7
top-place-10   a0d0ce1  -44.3     -702          ``eg7_hdr[15]``
=============  =======  ========  ============  ========================================

The first run showed the engine's free-slot search, state decision, issued
index and shadow update in one cycle. The engine now keeps registered copies
of the current slice's stash shadow and of the three searches (free slot,
stash match, drain), registers the two bucket hashes, and sets the entry
parity a cycle later from registered partial parities. Operation order,
result codes and kicks are unchanged, and the top bench passes after each
change. In top-place-4 the engine's worst path is the probe response
deciding the next state (``response_data_reg`` to ``state_reg``, -747 ps),
and the request banks miss by 77 ps. Both are wire-dominated: engine paths
that met in one run miss by a few hundred picoseconds in the next, so the
engine slot's placement is loose.

The egress of slice 4, in column 1 row 2, crosses slices 3 and 1 to the
south edge. Repeaters can stand only in the 12 um channels, and the placed
run shows the egress pins bunched under columns 0 and 1 rather than spread
under each slice. Part of the miss is also the slice timing view, which
carries about 300 ps of clock latency against the top's still ideal clock.
The result FIFO's read word decoded straight into ``error_location`` in
``clk_ring`` misses its 1.0 ns crossing bound by 28 ps and should be
registered first.

Repeaters in the channels
~~~~~~~~~~~~~~~~~~~~~~~~~

In ``top-place-4`` the last repeater of the slice 4 egress stood at the
die's north-west corner, 640 um from its port::

     1  172.3   63.1  162.7  645.7 v wire4240/Y (BUFx16f_ASAP7_75t_SL)
              6096.8 2020.3 2666.0 v eg4_hdr[49] (out)

Repair puts a repeater where the Steiner tree wants it, which over a slice
is no legal site, and legalization then takes it to whatever free row it
finds. The floorplan now plans every bus that crosses slices: a repeater in
each horizontal channel on the way down from a slice's egress pins to the
south edge, three on the ingress of column 1 rows 0 and 1 (west channel,
halfway along the channel north of the row, channel between the columns),
and one beside the pin and one in each channel for the scan ports of the far
slices, 3,734 in all. They are fixed through global placement and released
before repair, which may size them; fixed through repair (``top-place-5``)
they were resized in place and could not be legalized. The ingress pins of
column 1 rows 0 and 1 moved to the top 40 um of their row's window, next to
the channel that their bus takes.

A segment of 107 um between two channels takes about 65 ps at the
placement estimate with an SLVT repeater, so the egress of slice 7 (six
segments) arrives at 514 ps against 470 ps. Routed on M7, with 40% of the
estimate's resistance per micron, the same segments should take about 45 ps.

Engine slot
~~~~~~~~~~~

Global placement counts the blockages around the engine slot as density,
not as walls, and cells pulled by far pins end over the slices: 1,347 in
``top-place-6`` (ring output flops, the request banks of slices 1 and 4,
their buffers). Legalization put them in the channels beside rows 3 to 5,
up to 300 um from the engine, and the engine's paths missed by 1.7 ns. A
lower overflow target (0.02) left 3,057 outside and was stopped. The place
stage now moves every such cell back to the nearest point of the logic slot
before repair (2,867 in ``top-place-10``).

Three RTL changes removed the engine's long paths (commit 6787d24): the
response is held a second cycle with the parities of its bytes, so the
slot-free decision sees a three-level parity tree instead of a 64-bit one
(-875 ps); an issued request is registered once in the slot before it goes
to the slice banks (-450 ps); and the stash shadow follows an issued stash
write or clear from registers (-750 ps). Every update operation now takes
two more cycles. Both crossing FIFOs register their head and peek words, so
the crossing paths (28 ps over their 1.0 ns bound before) have 409 ps to
spare.

=============================  =============  ==============
Path (SS, placement estimate)  top-place-4    top-place-10
=============================  =============  ==============
Worst                          -2,196 ps      -44.3 ps
TNS                            -139,148 ps    -702 ps
Egress of slice 7              -907 ps        -44.3 ps
Ingress of slice 1             -322 ps        +47 ps
Engine                         -875 ps        met
Result FIFO crossing           -28 ps         +409 ps
Cells (with 3,734 repeaters)   19,064         19,725
SLVT share                     12.2%          10.3%
=============================  =============  ==============

The top is now within 5% of the period at placement. Its figures rest on the
placed slice's views, whose clock tree is a trial one, so they are
estimates until the slice is routed. Still open: 46 endpoints of the
egress of slices 7 and 6 miss by up to 44 ps at the placement estimate,
and hold and the clock tree are not yet run.

Repeater reach (scratch runs of 2026-12-24, not committed as a change)
----------------------------------------------------------------------

A top with views of the routed slice before its ECO stage (``top-cts-prov``
rows of ``runs.rst``) missed by 63.3 ps after the clock tree on the egress of
slice 7 (column 0 row 5) and by 54.9 ps on ``scan_in[3]`` into slice 1. The
egress of slice 7 crosses six channels with a planned repeater in each,
upsized by repair to ``BUFx12f`` SLVT, 65 to 69 ps each:

::

    u_slice7/out_hdr[7] (idt_slice)        502.4   861.3
    egress_repeater_3587/Y (BUFx12f SL)     20.5   881.8
    egress_repeater_3586/Y                  64.9   946.7
    ...                                            ...
    egress_repeater_3582/Y                  68.4  1215.9
    eg7_hdr[7] (out)                         6.3  1222.2   slack -63.3

A repeater takes about 50 ps at SS however short its wire, and on M7
(12.5 ohm/um) the wire's own delay equals that at about 213 um, so a
repeater every other channel would be faster once routed. A run with
repeaters at most 220 um apart (commit candidate, 2,684 planned repeaters
against 3,754) missed by 348.3 ps after the clock tree instead: placement
estimates every signal wire with the platform's average layer (32.3 ohm/um,
2.6 times M7), so repair split each 214 um segment again with ``wire*``
buffers that could stand only in the channels, and the egress of slice 7
took eleven buffers and one 220.7 ps detour:

::

    egress_repeater_2659/Y (BUFx16f SL)     32.8   867.4
    wire8761/Y (BUFx16f SL)                220.7  1088.2
    ...
    eg7_hdr[9] (out)                         4.0  1507.5   slack -348.3

The plan keeps one repeater a channel, which the placement estimate and the
routed wire agree on, and the remaining miss is left to repair on global
routes and to the ECO stage on extracted wires.
