Top power grid
==============

The first whole sign-off of the top (``signoff-idt_top-2``, commit 49ccc9d)
dropped 10.77% on VDD and 10.2% on VSS against 2.5%, with 75.4 mV at slice 4.
The same drop came out of the flow's own analysis (``analyze_power_grid``
with the bumps of the sign-off source list and each slice at its 52.86 mW)
on a top floorplan built from early slice views: 10.33% on VDD and 9.89% on
VSS. There the average drop was only 5.1 mV, and every slice sat at
0.628 to 0.631 V whatever its place on the L, so the drop was inside the
slices' connection to the grid, not in the mesh.

The analysis draws a hardened block's current at a node tied to the centre of
each of its pin shapes. The slice's supply pins were its M6 straps, 189 um
long, so each slice drew its 75.5 mA at the middle of its width, where the
nearest top M7 strap stood 10 to 23 um of M6 away (the straps kept clear of
the signal pin columns). The slice pins are now 0.944 um pieces of its M6
straps under the top's strap pairs, 17 columns every 10.752 um (commit
2e18d29), and the top puts a pair on every column, ending at the outer pin
rows, clear of the signal pins on the north and south edges.

=======================================================  =========  =========
Floorplan (flow's analysis, TT, early slice views)       VDD        VSS
=======================================================  =========  =========
first grid, whole-strap pins                             10.33%     9.89%
pin pieces, first mesh (1.6 um in 25 um on M8 and M9)    1.41%      1.50%
pin pieces, 2.0 um in 9 um                               0.45%      0.48%
chosen grid and bumps, placed top (``3_place_ir.txt``)   0.95%      1.34%
=======================================================  =========  =========

The chosen mesh is 2.0 um in 13.368 um on M8 and in 12.5 um on M9 (see the
plan's Power section for the budget). A review of the new plan found the
bump array tied to neither the outline nor the notch, so the bump columns
are now centred across the die with VDD and VSS in turn every 25 um
(``signoff/idt_top_bumps.tcl``, 80 VDD and 76 VSS bumps).

Two things of the floorplan-stage analysis do not carry over. With the top's
logic unplaced, the analysis counts only the fixed repeaters and port
buffers, and before repair ``port_buffer_scan_en`` drives every scan enable
pin of the top alone, so its estimated switching power put the worst point
of the chosen grid (2.46%) at that buffer, while the slices sat within 0.61%.
The flow therefore judges the drop on the placed top
(``build/idt_top/3_place_ir.txt``), ahead of detailed routing.

On the placed top (commit 84ac47b scripts with early slice views, row
``top-place-early-1`` of ``runs.rst``) the flow's estimate, with each slice at
53 mW and the top's own cells at their estimated power (442 mW in all), is
0.95% on VDD and 1.34% on VSS, against the top's 2.5%.

Rows along the slices' edges (scratch runs of 2026-12-24)
----------------------------------------------------------

The top was placed with views of the routed slice before its ECO stage
(abstract and timing of the slice's detailed route, commit 7d2eece scripts),
to judge the grid and the top's timing ahead of the final slice views. The
drop check before routing failed:

::

    Net              : VDD
    Total power      : 4.40e-01 W
    Worstcase IR drop: 5.06e-02 V
    Percentage drop  : 7.23 %
    Net              : VSS
    Percentage drop  : 11.55 %
    Error: ir_estimate.tcl, 63 static drop over the top's share of 2.5%

The average drop was the early-view top's (0.96 mV against 0.78 mV); the
worst nodes were a group of repair buffers (``wire11606`` and its chain,
``BUFx16f`` and ``BUFx4f`` on the update buses of the engine) at x 100 to
112 um, y 536 um, in the channel below column 0 row 5. The grid's M7 straps
stopped 2 um outside the slice's edge, and those rows, between the straps'
ends and the slice's 1.08 um halo, reached a strap only along their M1 and
M2 rails (18 nm) from the vertical channels, 100 um away. With the early
slice views, repair had not upsized the repeaters there, and the group did
not exist.

=============================================================  =========  =========
Placed top, views of the routed slice (flow's analysis, TT)    VDD        VSS
=============================================================  =========  =========
rows up to the 1.08 um halo, straps ending 2.0 um out          7.23%      11.55%
rows cut for 2.0 um, straps ending 2.0 um out                  2.43%      1.11%
rows cut for 2.54 um, straps ending 2.0 um out                 stopped    (GPL-0305)
rows cut for 2.0 um, straps ending 1.46 um out (the change)    1.00%      1.11%
=============================================================  =========  =========

With the rows cut at the straps' ends, the worst VDD node was the outermost
row's rail (y 437.67 um below column 0 row 4): the strap's last via stood at
the rail below (437.10 um), since a via on the last rail would have reached
past the strap's end. Cutting two rows more changed placement enough that
global placement diverged; moving the straps' ends 0.54 um toward the slice
left placement as it was and gave every channel rail its via stack.

Not yet run: the grid with the final slice views, and sign-off's ``ir``
check on it.
