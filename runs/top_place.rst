Top placement
=============

Runs ``top-place-1`` (commit 7d90117) to ``top-place-4`` (commit 441beee):
``make place-idt_top`` at 8 threads, 6 to 9 minutes each, on the placed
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

Open: the top is not within 5% of the period. Next steps are to spread the
egress pins under their slices with repeater rows in the channels, to time
the top with the slice views' clock latency balanced, to register the
engine's probe decision and the result FIFO word, and to fence the engine
slot's logic after repair.
