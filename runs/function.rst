Function runs
=============

``signoff run signoff/NAME.toml --only ...`` on the RTL, at 4 to 8 cores.
The benches, coverage and mutants were run. Gate-level simulation, the
netlist equivalence check and everything after placement were not.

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
idt_top    e65f662   bench, coverage, mutants        pass; 29 of 30 and 19 of 20, survivors 20
                                                     and 106; runs 135 s of simulation on a
                                                     loaded machine
idt_top    e65f662   ``make mutant-equiv``           fail; 20 proved equal to the original top
                                                     at its ports, 106 undecided after 3,600 s
                                                     (below)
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

Survivors 20 and 106
--------------------

The mutant report of the run at e65f662 gives them as follows.

======  ==================  =====================================================
Number  Register            Change in the ``upd_ready`` line of ``idt_slice.v``
======  ==================  =====================================================
20      u_slice7.upd_ready  ``walk_active | respond`` stuck at 1
106     u_slice5.upd_ready  ``~transfer`` stuck at 1
======  ==================  =====================================================

Both have been proved equal to the original top at its ports by the
committed script (below).
``make mutant-equiv`` runs ``checks/mutant_equiv/mutant_equiv.tcl`` for each
case. The script applies the mutation to the ``upd_ready`` line of the RTL
and builds a harness around the unchanged top. In the harness the mutated
register runs as a shadow beside the real one, together with the engine's
``ready_seen`` and ``walk_ended`` bits that follow it. At every ``clk_core``
edge it asserts that no other reader can tell the two apart: the slice's
``upd_valid`` is low whenever the shadow and ``upd_ready`` differ, and
``walk_done`` is the same with the shadow's ``walk_ended`` bit. If both hold
in every reachable state, the mutated top keeps every other register equal to
the original's, so its ports are equal. Yosys and ``abc pdr`` prove this from
a start with every register at zero, as the mutant check's own proofs do, with
both clocks running free through ``clk2fflogic`` and every input free.

To let the prover finish, we give it more freedom than the top has. The
engine may issue any operation to any slice whenever it is not waiting for a
response, a captured request may hold any operation, an update slot may be
taken in any cycle, the FIFO zero flags may take any value and every macro
read returns any word. This only adds behaviour, so a proof still holds for
the real top.

Mutant 20 does change a register inside the top. When a slice reset pulse ends
on the edge at which a walk ends, the slice's own reset is still in its
pipeline for one cycle, and in that cycle the mutated ``upd_ready`` is high.
``ready_seen[7]`` and then ``walk_ended[7]`` are set one walk early. The first
run of case 20 compared ``ready_seen`` itself and was refuted on this trace.
The engine reads ``walk_ended`` only through ``walk_done``, and the other
seven slices are still walking, so ``walk_done`` does not change. The proof
needs that last fact, which a free walk counter in each slice would lose. So a
lemma, ``walk_in_step``, proves that the reset pipelines and walks of all
eight slices are equal in every cycle, and the survivors' proofs drive all
eight walk counters from one free counter.

A mutant that the engine can see must fail the same proof. Case
``observable_low`` holds ``upd_ready`` of slice 7 low after every request
(``respond`` stuck at 0), and the prover finds a trace in which the
engine's next request is held while the original slice would take it.

==============  ======================================================  ========  ========
Case            What is proved                                          Result    Time
==============  ======================================================  ========  ========
walk_in_step    the eight slices' reset pipelines and walks are equal   proved    24 s
20              mutant 20 equal to the original top at its ports        proved    823 s
106             mutant 106 equal to the original top at its ports       proved    3,631 s
observable_low  the same proof for ``respond`` stuck at 0               refuted   217 s
==============  ======================================================  ========  ========

The first run of 106 was stopped by the script's limit of 3,600 s without a
verdict. Run again on commit 2fb54b8 with a limit of five hours
(``MUTANT_EQUIV_SECONDS=18000``, one prover process on a machine running two
OpenROAD stages beside it), it was proved in 3,631 s, so the script now gives
each case three hours. ``make mutant-equiv`` was not run whole since; the
other three rows are from 206d316, whose script differs only in that limit.

The times are on six cores shared with other runs. The signoff mutant check
does not read this proof, so its report still lists 20 and 106 as survivors,
and each still runs the whole bench in every mutant run. No start other than
all zeros was tried.

CI time
-------

CI took 1,303 s on e65f662, with ``make ci`` running its targets one after
another. We timed each target of e65f662 in a clone, starting from an empty
build folder, pinned to six cores (``taskset``) with another flow run on the
machine.

==========================================  =======
Target                                      Seconds
==========================================  =======
setup                                       7
ci-flow (slice to global placement)         297
early-idt_slice                             92
early-idt_top, with the top's synthesis     118
reset-x, both levels                        2
scan-shift-idt_slice                        111
test-checks                                 229
bench-idt_slice                             207
bench-idt_top (``-j 6``, not pinned)        1,241
total, one after another                    2,304
==========================================  =======

The top's bench is half of it, and within the bench the ``fill`` and
``refill`` runs set the pace: they are the longest runs of the bench, coverage
and mutant stages, and every mutant that is not caught runs them too. They
are not slower than they need to be. In a debug copy of the bench that counted
the engine's states, the engine was busy in 97% of the 338,195 cycles of
``refill``, and with the ring at 2 ns instead of 5 ns the run took 335,205
cycles. ``perf`` puts 58% of the simulation time in the slices' own logic, and
holding the idle ports' headers still changed the CPU time of two runs by
about 2%, up in one and down in the other. So the bench is unchanged.

``make ci`` now starts the top's bench at once and runs the other targets
beside it at ``nice 10``, with three make jobs. ``.ci/run`` gives two thirds of
the cores (``nproc``) to the top's bench as ``TOP_BENCH_CORES`` and the rest to
the other sign-off runs as ``SIGNOFF_CORES``. Every target and check of the
old ``ci`` still runs. The two tests that ``test-checks`` has gained since
e65f662 were not in these runs.

``CI=true HOME=$(mktemp -d) bash .ci/run`` on the same six cores, from an empty
build folder, passed in 1,880 s. The top's bench (``-j 4``) ended after
1,726 s, with its bench, coverage and mutant stages ending at 449, 465 and
1,723 s, and the other targets (``-j 2``) after 1,880 s. A proof process of
case 106 shared the cores for the first 23 minutes. The run was not repeated
on all 15 cores, so whether CI now takes about 20 minutes there was not
measured.

On a new machine of the same kind, ``CI=true HOME=$(mktemp -d) bash .ci/run``
on a clone of ef5bdfa, from an empty build folder, pinned to nine cores
(``taskset -c 6-14``, so ``.ci/run`` gave the top's bench six and the other
targets three) while the slice's flow ran its clock-tree and global-route
stages on the other six, passed in 685 s. The top's mutant stage ended
last (683 s); the slice's ended at 166 s. So CI on a share of the cores
is now well inside the 20 minutes aimed at; a run on all 15 idle cores was
not made.

On a clone of efe15dd, the same command pinned to three cores
(``taskset -c 12-14``, at ``nice 10``) beside the top's detailed route on
twelve threads passed in 1,475 s; both halves ended at 1,475 s. The landing
of the session before reported CI passing in 485 s on its own machine.

Issue repairs on the top bench (8d0ee66 to dbfb508)
----------------------------------------------------

The top bench gained three runs for the repaired defects. ``owed_results``
and ``status_reset`` are in the sign-off bench, whose twelve runs are then
all in use; ``fill_sets`` runs outside it (``make fill-sets``), because the
bench cannot override ``STASH_DEPTH`` and has no run to spare.

=============================  ==================================  ============================
Run                            RTL before the repair               RTL after it
=============================  ==================================  ============================
``owed_results``               6c6573b: a command queued as         8d0ee66: 256 results read,
                               sequence 255 with 255 owed; 256      255 of them FAILED, in
                               results lost; BENCH FAIL             sequence order; BENCH PASS
``status_reset``               6c6573b: STATUS 0x00100007           8d0ee66: STATUS[2] 0 on
                               44.6 ns after ``rst_core_n``         every read; BENCH PASS
                               fell; BENCH FAIL
``fill_sets``, stash 30        matrices of 8d0ee66: first refusal  3f76522: 2,078 entries on
                               at 1,444, 1,593 and 1,566 entries    all three sets; BENCH PASS
``fill_sets``, stash 16        1,404, 1,566 and 1,552 entries       2,064 entries on all three
=============================  ==================================  ============================

On the final bench the sign-off run (``--only bench,coverage,mutants``)
passed with lines at 99.70% and branches at 99.72% (``idt_engine.v`` line
525 uncovered), and 29 of 30 and 19 of 20 mutants caught, the survivors
being 20 and 106 on ``upd_ready`` as before. The bench's runs took 62 to
90 s together on a loaded machine, against the 40 s that the tool's note
asks for; that was already so before these runs.

``HOME`` empty, ``bash .ci/run`` on a clean clone of dbfb508 passed in
1,947 s beside the slice's ECO reroute on twelve threads, with the top's
bench ending after 929 s and ``make fill-sets`` last. Its two Verilator
builds at ``-O1`` take about 8 minutes each, most of the added time. CI on
idle cores with ``fill-sets`` was not measured.
