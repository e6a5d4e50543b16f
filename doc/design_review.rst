Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. A second
review of the plan added cases 10 to 12, and bench runs from random start
states found case 13. The power plan was redesigned after the first routed
top dropped 10.8%, and a review of the new plan, given the requirements and
the plan only, added cases 14 to 20. The flow's drop analysis of a
top placed with views of the routed slice found case 21. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. A case marked open is not yet covered by a passing test.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - H3 matrices that are full rank overall but not on the low PASID bits
       refuse an insert at 76% for a run of sequential PASIDs from 0x400,
       while random keys reach 89%. A check at one starting PASID passes
       such a pair.
     - serious
     - The nine columns of PASID bits 8:0 and of requester-ID bits 8:0 are
       full rank in both matrices. The fill study uses random keys,
       sequential PASIDs from four starts and sequential requester IDs.
     - fill study; top bench ``fill`` (random keys, sequential requester
       IDs) and ``refill`` (sequential PASIDs from 0x00400)
   * - 2
     - With all but one stash slot parked, an insert takes the last slot,
       both buckets are full, and the kick has nowhere to put the victim.
       The engine hangs or overwrites the victim.
     - serious
     - A kick needs a second free stash slot. Without one the entry in
       flight stays parked, as at the kick limit.
     - top bench ``stash``; engine protocol model at stash depth 2
   * - 3
     - An entry with bad parity misses, but the probe misses it too, so a
       delete clears nothing and a re-insert makes a second copy. A bit flip
       in a victim is copied into the stash and then hits with a wrong
       translation.
     - serious
     - The probe returns every location with a parity flag. Insert
       overwrites a bad copy in place and delete clears it. A failing victim
       is never copied, its slot counts as free and its location is logged.
       Any failing copy of the key makes a lookup a miss with perr.
     - slice bench ``parity``; top bench ``parity``
   * - 4
     - A core reset in mid-insert leaves the ring status busy for ever and
       the fabric manager unaware that the tables were cleared. A ring reset
       while the engine runs delivers that result as the answer to the next
       command. A Gray pointer zeroed by one side's reset can be read as a
       wrong pointer by the other.
     - serious
     - A core reset fails the outstanding commands and sets the sticky
       tables-cleared bit. A ring reset lets the engine finish and drops its
       result. Results carry the sequence number. Each FIFO side stays closed
       until both pointers are zero and the other side is out of reset.
     - top bench ``reset_core``, ``reset_ring`` and ``reset_both``
   * - 5
     - After a core reset the ring sees the core ready in about 30 cycles,
       an insert lands in slice 0 at cycle 80 and the clearing walk
       overwrites it at cycle 205.
     - moderate
     - ``upd_ready`` is low during the walk, and the core counts as in reset
       until every slice has finished it.
     - top bench ``reset_core`` (an insert in the first ring cycle after
       a core reset)
   * - 6
     - The kit's macro model ORs writes, so the clearing walk leaves X, and
       it drives X while the enable is low, so unqualified L3 outputs make
       ``egN_miss`` unknown after reset.
     - moderate
     - One overwrite model of the macro serves every simulation. L3 outputs
       are qualified by the stage valid.
     - four-state reset check (``checks/reset_x``); gate-level runs from
       random and all-ones starts are open until the final netlist
   * - 7
     - Feeding each 50 um bump as a single point gives about 3.2% drop over
       a slice, over the top's share and the whole 3%.
     - moderate
     - Each bump is fed as source points under its 16 um pad. The limit is
       split 0.5% in a slice and 2.5% at the top.
     - open: the IR checks need the routed levels
   * - 8
     - The plan called the latency 5, but six registers put a header on the
       output six cycles after it was presented, so spending both spare
       cycles would give 8.
     - moderate
     - The latency is 6 with one spare cycle, counted as the edge that
       samples ``out_valid`` minus the accepting edge.
     - latency figure of both benches' ``workload`` runs (6)
   * - 9
     - The ring can issue a command every 30 ns and a loaded slice takes at
       least 128 ns an insert, so the command FIFO overflows after about 21
       commands with nothing to say so.
     - moderate
     - A command written to a full FIFO is answered busy.
     - top bench ``ring`` (about 400 busy answers with retries under full
       lookup traffic)
   * - 10
     - Parked entries never leave the stash. After a fill to the first
       refusal and 1,000 deletes from the ways, every insert is refused at
       about 40% fill.
     - serious
     - The engine runs a drain pass after every delete and before it
       refuses an insert, moving parked entries into free slots, table
       first, then stash clear. This adds ``stash_read`` to the update port.
     - fill study (fill, delete, refill); top bench ``refill``
   * - 11
     - A ring reset clears the write pointer and raises the reset indication
       on one edge. They cross in separate synchronizers, so the core can see
       pointer 0 first, find the FIFO non-empty and run a stale command again.
       Equal synchronizer delays in RTL simulation hide it.
     - serious
     - The side in reset raises its indication and closes its port first,
       and clears its pointers only after the other side has acknowledged
       that it has closed its own. Its internal reset lasts until then.
     - FIFO reset protocol model (the unfixed variant fails, the fix
       passes); top bench ``reset_ring`` sweeps 18 resets across a command's
       crossing, which RTL simulation alone cannot fail because its
       synchronizer delays are equal
   * - 12
     - A core reset empties both FIFOs but fails only the running command.
       Queued commands and finished results still in the FIFO never get a
       result, and a manager that waits for each result hangs.
     - serious
     - On a core reset the ring node queues a ``FAILED`` result for every
       accepted sequence number whose result it has not delivered.
     - top bench ``reset_core`` (15 ``FAILED`` results, one for each owed
       sequence number)
   * - 13
     - From a random power-up state both reset handshakes can sit in their
       release state, each holding its acknowledgement and waiting for the
       other's to fall. The handshake registers have no reset, so no later
       pin reset leaves that state, and the core never reopens (2 of 240
       seeds of the top bench's ``reset_both`` run with random start states,
       seeds 32 and 79).
     - serious
     - A side whose own pin reset arrives while it holds an acknowledgement
       for the other side lets it fall. The reset still waits for the other
       side's acknowledgement to fall before it raises its request.
     - FIFO reset protocol model, power-up case (fails without the fix);
       top bench ``reset_both`` from the random start of seed 32, which the
       old handshake fails (a one-off sweep passed seeds 1 to 480)

   * - 14
     - The plan still gave the first slice outline, 180 um wide, on which
       the 17th pin column (8.192 + 16 x 10.752 = 180.2 um) falls off the
       slice and its strap pair into the channel or past the die edge.
     - serious
     - The plan gives the built outline, 190.08 um, on which the 17 columns
       end at 181.9 um and leave 8.2 um of slice at each end.
     - the slice floorplan (544 pins); the top floorplan's grid check on
       both nets (check_power_grid)
   * - 15
     - The bump array was not tied to the outline or the notch. VDD started
       at the west edge and VSS 25 um east and north of it, so one rail had
       a strip up to 49 um wide along the east edge without a bump, and a
       lattice model of the offset rail gave up to 3.1% at the pins next to
       the east edge and the notch.
     - serious
     - The bump columns are centred across the die and each holds VDD and
       VSS in turn every 25 um, so both rails share the columns. The
       generator of the sign-off source list places them, and every M9
       strap of the net under a pad is fed.
     - the flow's drop estimate of the placed top
       (``build/idt_top/3_place_ir.txt``); the top's ``ir`` check
   * - 16
     - The mesh estimate took the pad as an equipotential disc. Fed at one
       M8 and M9 crossing, the same mesh spreads about 8 mV, not 4.3 mV.
     - moderate
     - The estimate gives both ends (4 to 8 mV, 0.8 to 1.3% in all), and
       the flow's analysis of the placed top is the measure.
     - the flow's drop estimate of the placed top
   * - 17
     - The slice's 0.24% was measured with whole-strap pins, which fed every
       M6 strap along its length. With pin pieces, the M6 from the end
       columns to the slice edge (8.2 um) carries its current alone, and the
       slice's share may be nearly used.
     - moderate
     - The slice's sign-off run takes its pin pieces as its only sources, so
       it measures that path. The split stays at 0.5% and 2.5% until it is
       measured.
     - the slice's ``ir`` check on the rebuilt slice
   * - 18
     - The plan did not state the corner and supply of the limit. At SS
       (0.63 V) the same current would be 23% more of the supply.
     - minor
     - The plan states the typical corner (0.7 V), where sign-off measures
       the workload's power and the drop.
     - top and slice ``ir`` checks
   * - 19
     - The plan's wording left it open whether a pin piece sits under its
       own net's strap or between the pair, and whether the straps lie on
       the M7 tracks.
     - minor
     - Each net's piece is centred on its own strap and reaches 0.2 um past
       it on both sides. The slot origins (11.904 and 213.888 um) put the
       strap centres on the M7 tracks.
     - the top floorplan's grid check; the top's ``drc`` check
   * - 20
     - Several supporting figures were wrong: the via ratio against the
       9 um mesh (half, not a quarter), V8 missing from the table, the
       widest M7 (0.544 um in the width table), the M7 share (14%, not 12%),
       the current along an M7 strap (51 uA/um), and a sentence that sized
       the stash toward a cell-count estimate.
     - minor
     - Corrected in the plan. The stash is at 30 for fill margin alone.
     - none needed

   * - 21
     - Found by the flow's drop analysis of a top placed with views of the
       routed slice, not by a review: the channel rows between the M7
       straps' ends (2 um outside each slice's north and south edges) and
       the slice's 1.08 um halo reach a strap only along their M1 and M2
       rails, and repair put a group of large buffers there (7.23% on VDD).
     - serious
     - The rows within 2.0 um of a slice's north and south edges are cut,
       and the straps end 1.46 um out, so that every remaining rail has its
       via stack (1.00% and 1.11%).
     - the flow's drop estimate of the placed top
       (``build/idt_top/3_place_ir.txt``); the top's ``ir`` check

Budgets that were recomputed and found to close: slice area (about 8,700 of
8,892 um2 at 52%), pin counts at both levels, M7 over the busiest slice
(about 43% of tracks), the worst channel cut (about 345 of 437 horizontal
tracks), the stash compare, the L1 to L3 stages, ingress to column 1 row 0,
the update ports, hold at the macro inputs and the clock across the L. These
are estimates from Liberty and wire figures; the placed and routed figures
replace them in the run records as they come.
