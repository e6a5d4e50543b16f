Function runs
=============

``signoff run signoff/NAME.toml --only ...`` on the RTL, at 4 to 8 cores.
The benches, coverage and mutants were run; gate-level simulation,
equivalence and everything after placement were not.

=========  ========  ==============================  ============================================
Level      Commit    Check                           Result
=========  ========  ==============================  ============================================
idt_slice  fbef9d0   lock, design, bench             pass; 1.0 and 0.96875 lookups a clock,
                                                     latency 6, nine runs in 0.5 s of simulation
idt_slice  8a29bd0   coverage, mutants               pass; 2 control survivors (below)
idt_slice  954659d   coverage, mutants               pass; lines and branches 100%, mutants 30 of
                                                     30 and 20 of 20
idt_top    5749947   bench                           pass; fill 91.46% at a stash of 24
idt_top    5749947   coverage, mutants               pass; lines 99.0%, branches 97.6%, mutants
                                                     27 of 30 and 19 of 20 (survivors below)
idt_top    160e90e   bench                           pass; fill 92.19% at a stash of 30, runs
                                                     33 s of simulation
idt_top    850bdfc   mutants (a CI trial run)        fail; 25 of 30 at a stash of 30, with five
                                                     stash and remap survivors
idt_top    8208583   bench                           pass; 39.1 s of simulation
idt_top    8208583   mutants                         pass; survivors 19, 90 and 106 (below)
idt_top    ae3040c   bench, mutants                  pass; 28 of 30 and 19 of 20, survivors 20,
                                                     25 and 106 (below)
idt_top    d9a6808   bench, mutants                  pass; 29 of 30 and 19 of 20, survivors 20
                                                     and 106; runs 42.0 s on a loaded machine
idt_slice  d9a6808   bench, mutants                  pass; 30 of 30 and 20 of 20
=========  ========  ==============================  ============================================

Slice survivors. Two mutants left remap words 55 and 46 uncleared by a reset
(``u_remap.clear`` stuck at 0 for one word). The reset run wrote an entry for
every remap index after the reset, but emptied its lookup queue before the
headers went out, so no remap word was ever read after a reset. The bench now
waits for those lookups and checks every remap word and stash slot after
every reset; a damaged copy of the RTL with one word's clear removed fails
the ``reset`` and ``random`` runs, and the rerun has no survivors.

Top survivors at a stash of 24 (commit 5749947), before the stash run
was extended:

- ``u_slice3.u_stash.slot[20].entry[34]`` inverted (a stored key bit of one
  stash slot of one slice). The top bench parks entries in slot 20 of slice
  3 rarely, so no lookup reads it back there.
- ``u_slice7.u_remap.write`` stuck at 0 for word 56: the top bench writes
  remap words but does not look up every index on every slice.
- ``upd_ready`` of slices 5 and 7: ``~transfer`` stuck at 1, and
  ``walk_active | respond`` stuck at 1. With the engine issuing one request
  and waiting for its response, a ready that stays high after a transfer is
  not seen at the top's ports. The slice bench catches both at the slice
  level.

The first two need a better top test. The last two look unobservable at
the top's ports while the engine keeps one request outstanding, but that is
reasoned, not proved.

At a stash of 30 the first draw left five survivors in stash slots and remap
words that no top run read back. The ``stash`` run now parks keys until all
30 stash slots of every slice are full and looks each one up through its
``egN`` port, and the fill runs and the ``stash`` run write and read back all
64 remap words of every slice. Damaged copies of the RTL (slice 3's stash
slot 20 key bit inverted, slice 7's remap word 56 never written) fail the
``stash`` run. The rerun passes with three survivors:

- 19 and 106, ``upd_ready`` of slices 7 and 5, as above. Both keep
  ``upd_ready`` low for the whole clearing walk, and the engine never
  presents a request while its last one is being served, so no port shows a
  difference. This is reasoned, not proved.
- 90, ``u_slice3.u_stash.slot_fail[29]`` stuck at 0: a parity-bad entry in
  the last stash slot of slice 3 would not be flagged. A check that parked a
  bad entry in the last slot of every slice did not catch a damaged copy, so
  it was taken out again; the cause is not yet found. Open.

The reset handshake change of ae3040c moved the draw. Survivors 20 and 106
are the ``upd_ready`` mutants of slices 7 and 5 above, and 90 is no longer
drawn. The new one was this:

- 25, ``u_slice0.u_stash.slot[25].entry[9]`` stuck at 1. The ``stash`` run
  parked one key in every slot, and the key that slice 0 parked in slot 25
  had bit 9 set, so the fault changed nothing. The run now empties every
  stash with a core reset and parks each entry again with its key,
  translation and parity bits inverted, in the same slot, and looks every
  key up a second time. Only the valid bit and the top remap index bit keep
  their level. Nine stuck bits were forced in a debug build of the bench:
  slot 25 key bit 9 of slice 0 at 1, and a key bit of slices 2 and 4, a
  translation bit of slice 7 and the parity bit of slice 6, each at 0 and
  at 1. The old run missed five of them and the new run fails on all nine.
  The rerun at d9a6808 catches 25 in the ``stash`` run, which grew from
  56,215 to 73,712 cycles (2.0 s to 2.7 s).

20 and 106 are left as before, reasoned and not proved unobservable.
