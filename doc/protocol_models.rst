Protocol models
---------------

Three rumur models in ``model/murphi`` check the protocols that the tables
and the resets depend on. ``make model`` runs ``model/murphi/run.sh``, which
builds every model, runs it, and also runs a few deliberately wrong variants
that must fail, so a model that has stopped checking anything is noticed. The
models are small, at the smallest size at which requests collide, and every
one finishes in under five minutes on four threads. Each model also carries
``cover`` properties for the cases it exists to reach (a kick, a refused
insert, a reset during a transfer), and rumur fails a run in which a cover is
never hit.

Engine against lookups
~~~~~~~~~~~~~~~~~~~~~~

``engine.m`` runs the table-maintenance engine on one slice, one update
operation at a time, while lookups of every key go on. The engine follows
``idt_engine`` state by state: the probe, the stash write of the new entry,
the place or the kick walk, the drain pass and the delete. The victim choice
is left open, so the model covers every sequence the LFSR could produce. The
slice side applies each operation at one edge and checks it as it arrives.
An operation that its state does not expect is an error. A write over the
last good copy of a live entry is one, and so are a clear of an empty slot
and a response of the wrong kind.

The table has two buckets a way, two slots a bucket, a two-entry stash and a
kick limit of 2. A kick needs both buckets of the new key full, which takes
four other entries. A refused insert needs two more entries parked that
cannot drain, and the key being refused, so the model holds seven keys. The
fabric manager inserts and
deletes three of them, and four background entries start in the table and
can be kicked but are never deleted. Key 3 and key 7 have one bucket apart
from the others, so a kick walk can end in a free slot as well as at the
limit. One parity fault may hit any entry between commands.

The checks are the following.

- A key is live from the edge of its first stash write until its delete
  starts. Every lookup of a live key whose entry has not failed parity hits.
- A hit returns a translation that the key held or was being given. With a
  parity failure on any copy, the lookup misses with ``perr``.
- After a delete or a refused insert has answered, no copy of the key is
  left, so no lookup finds it.
- Between commands every key has at most one copy, and the engine's copy of
  the stash valid bits matches the stash.
- From every state the engine can get back to idle, so no command hangs.

A lookup is checked at the instant of its snapshot, in every reachable
state. That is stronger than any window of several cycles, because a window
only adds states in which the expected outcome is open.

We had to decide the following.

- The update port has one operation outstanding and a register at both ends,
  so consecutive operations on one slice take effect at least four edges
  apart: the response register, the engine's input register, its output
  register and the slice's input register.
- Only key 1 is ever given a second translation. A translation change has
  the same timing for every key, and the other keys are left at one value to
  keep the state count down.
- A parked entry that fails parity keeps its stash slot until its key is
  deleted or written again. We first let the drain pass release such a slot.
  The model then found an insert of the same key rewriting the entry in
  place while the engine's copy still called the slot free, and the next
  insert overwrote it (counterexample E1 below).

A variant compares the stash ``STASH_LAG`` edges after the tables. It passes
up to four edges and fails at five, with a live key missed during a kick.
The write that places the entry and the stash clear that releases its old
copy are always at least four edges apart, so a lookup can miss the entry
only when it looks at the stash five edges after the tables. A stash compare
one cycle late would therefore be safe with today's engine. We keep the
compare in the macro address cycle regardless, because the margin belongs to
the update port, and an engine that issued its operations back to back would
lose it.

Left out: ``remap_write`` and the ``ERROR`` register, the other seven slices
(the engine works on one slice at a time), more than one parity fault, a
fault in the middle of a command, and the fill behaviour, which the fill
study covers.

Slice pipeline
~~~~~~~~~~~~~~

``pipeline.m`` is the slice cycle by cycle, with one rule per clock edge.
Each edge takes a choice of ingress (idle, or a header of either key) and,
when the update port is free, a choice of update operation. The stages are
those of the slice: L0 accept, L1 stash compare with the macro address,
L2 macro read with bank select, L3 compare and merge, L4 and L5 to the
egress. The eight macros are modelled one word each. A macro output is
undefined unless the macro was read at the previous edge, and rumur stops on
any read of an undefined value, so a bank select that picks an idle macro
fails as it would in simulation with X. The two keys use opposite banks in
each way, so back-to-back headers alternate banks.

The checks are the following.

- Every accepted header leaves in order, with the hit that the stash and
  both ways gave as they stood after its accepting edge (edge A in the
  interface specification). The latency is fixed, because no stage can
  stall. The only stall is ``in_ready``, before a header is accepted.
- No macro takes two operations at one edge.
- An update ``read`` returns the words as they stood at its macro edge.
- A macro operation waiting behind steady traffic is served. In the model
  it waits at most ``WINDOW - 2`` edges after capture, and that bound is
  reached. The same count gives at most 30 edges for the slice's window of
  32, which the model does not run.

We had to decide the following.

- ``in_ready`` falls at most once in ``WINDOW`` cycles. The model uses 5
  against the slice's 32. With a window of 4 or less, an engine that answers
  every two edges is never held back by the window, so 5 is the smallest
  window that tests it.
- The slice drops ``in_ready`` only when a macro operation is waiting and a
  header is accepted at that edge. When no header is accepted, the next L1
  cycle is idle and the operation takes it, without spending the window.
- The model's engine may send a new operation one edge after the last one
  is answered. That is faster than the real engine, so it covers it.
- Only slot 0 of each bucket is written. Slot 1 stays empty but is read by
  every lookup. Entries carry their key only, without a translation or
  parity, because those travel with the word and add no timing. ``probe``
  uses the macro slot exactly as ``read`` does and is left out.
- The remap table is left out. With writes to even one remap word the model
  ran past nine minutes. It is a flop table read in L4,
  outside the snapshot, and its rule (a header sees a word written at or
  before edge A+3) is in the interface specification.

Two variants must fail. With the stash compared in L2, a stash write that
lands at the macro address edge is seen by the stash but not by the tables.
With the macro slot granted in the cycle that ``in_ready`` is low, instead of
the cycle after, the header accepted just before the drop collides with the
update on the same macro.

Crossing FIFOs and resets
~~~~~~~~~~~~~~~~~~~~~~~~~

``fifo_reset.m`` holds the command FIFO (``clk_ring`` to ``clk_core``) and
the result FIFO back, two entries each against 16 in the design, with the
reset handshake of both sides and the engine as one busy flag. The handshake
follows ``idt_reset_handshake`` state by state: ``OPEN``, ``REQUEST``,
``HELD`` and ``RELEASE``, the ``pending`` and ``closed_by_other`` bits, and
the ``req`` and ``ack`` registers. The two clocks' edges interleave in any
order and at any ratio. Every signal that crosses, each Gray pointer as a
whole, each reset request and each acknowledgement, goes through a
synchronizer that shows a change one or two edges of the receiving clock
later. A Gray pointer can be treated as one
signal because every normal step changes one bit, so the receiver sees the
old value or the new one. The reset clear changes more than one bit at once,
but the receiver has closed its port before it happens. The pin resets are
taken as already synchronized, and each can rise and fall at any edge, up to
three rises in a run.

The checks are the following.

- No command is executed twice, or after its FIFO entry was discarded.
- No result reaches the ring for a command that has failed, that the ring
  has forgotten, or that is not the oldest outstanding.
- From every state both ports can reopen with nothing outstanding, so no
  reset sequence, alone, together or overlapping, leaves either side closed.

A simpler protocol, in which a side raises its reset indication, closes,
waits for the other side's acknowledgement, clears, and reopens when both
pointers are zero and the other side is out of reset, failed three times
(counterexamples F2 to F4 below). The protocol that passes is this.

1. A side whose pin reset is asserted closes its ports at once. From
   ``OPEN`` it raises its request. From ``RELEASE`` it first waits in
   ``pending`` until it sees the other side's acknowledgement low.
   Otherwise the other side could hold the acknowledgement high across a
   low pulse that was too short to be seen.
2. A side acknowledges while its ports are closed and it sees the other
   side's request. In its own round it drops the acknowledgement when it
   sees the request low. A side that the other closed holds the
   acknowledgement until it has reopened, so the side in reset reopens
   after it, or until its own pin reset arrives.
3. A side in ``REQUEST`` clears its pointers while it sees the
   acknowledgement high, and moves on once its pin is released, the
   acknowledgement is still high and every pointer it sees is zero. It
   entered ``REQUEST`` with the acknowledgement seen low, so an old
   acknowledgement is never taken for a new request. Its internal reset
   stays asserted until it sees the acknowledgement fall in ``RELEASE``,
   however short the pin pulse was.
4. A side that sees the other's request while open closes, clears its
   pointers and acknowledges.
5. A side reopens from ``RELEASE`` when the other side's request and
   acknowledgement are low and, if the other side closed it, every pointer
   it sees is zero.
6. A command that is running in the engine when the core's ports close
   finishes, so the tables stay consistent, and its result is dropped even
   if the ports have reopened by the time it finishes.

Rules 1, 3 and 6 are what the first protocol lacked. Without the handshake
at all (the side in reset clears its pointers on the edge that raises its
request), the model fails at once. The core sees the write pointer move
before it sees the reset and executes a command that the ring has just
discarded. With that check relaxed, the same variant shows the fault in its
known form, in which the core sees the write pointer at 0 first, takes the
FIFO for non-empty and executes a command a second time.

The handshake registers and their synchronizers have no reset, because they
must see the other side while their own side is in reset. The power-up case
(``POWER_UP``) starts from every value of each side's state, ``pending``,
``closed_by_other``, ``req`` and ``ack``, and of what its synchronizers show
of the other side's ``req`` and ``ack``. Both pins are asserted for at least
3 edges of their own clock, which is what a pin held for its minimum of 4
cycles gives after the pin synchronizer. The pointers start at zero,
because each side clears them in its own round before it opens. This case
found F5 below, in which both sides sit in ``RELEASE`` for good. The last
clause of rule 2 is its fix. From the start with both ports open the fix
moves no state count, because only power-up values reach that branch.

We had to decide the following.

- A side does no FIFO work at the edge where it first sees its pin. The
  RTL's logic reset is registered, so it may still push or pop there, but
  that is the same as doing so one edge earlier.
- The slices' clearing walk is left out, so the core stays in ``HELD`` for
  one edge.
- In the power-up case a later pin reset comes only once both ports are
  open and every synchronizer shows what it samples. With a reset allowed
  earlier, the model finds races in which a side takes an acknowledgement
  that was random at power-up, or that the other side raised for a random
  request, and the core then runs a command that the ring wrote between its
  two resets and discarded. Each needs the ring to finish a round and start
  another while the core takes a few edges. In the design the core then
  still waits out its 256-cycle clearing walk (about 25 ``clk_ring``
  cycles) in ``HELD``, and we expect that to close them, but it is not
  checked here or in the bench.

Three resets with two commands outstanding run past five minutes, so the
model runs three resets with one command, and ``run.sh`` runs two resets
with two commands, which fills both FIFOs, as a second configuration. The
power-up case runs with two later resets and one command. With three it
also passes, in 258 s and 1,288,908 states, too close to the limit for
``run.sh``. Left out: FIFO depths above 2, the ring's error and ``FAILED``
answers (the ring simply forgets or fails what is outstanding), the
clearing walk, and a reset during the power-up round.

Counterexamples and bench tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample is the shortest trace rumur found, and each is a test
in the slice or top bench. The F3 test cannot be seen to fail at the
ports: with rule 3 removed the core takes the stale acknowledgement only
16 to 24 cycles before the node takes the next ``CMD_GO``, where every
pointer is still zero, the ring discards the one command it wrote, and the
core's clearing walk keeps its ports closed, so the command still comes back
``FAILED``. The model check stands for it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 25 35

   * - Case
     - Failing sequence
     - Fix
     - Bench test
   * - E1
     - A parity error in a parked entry. A delete of an absent key runs the drain, which releases the slot. An insert of the parked key rewrites it in place, and the next insert takes the same slot and overwrites it.
     - A parked entry that fails parity keeps its stash slot.
     - Top bench, because the fault is in the engine's record of free stash slots and a slice has no drain pass: a parity-bad entry parked on slice 7, a delete of an absent key, an insert of the parked key with good parity, then an insert of a key that parks. The rewritten key still hits with its new translation. In the top bench's ``parity`` run.
   * - E2
     - Stash compared five edges after the tables. A lookup samples the tables before the entry is written over the victim, and the stash after its old copy is cleared.
     - None needed. The design compares the stash at the macro address edge.
     - Slice bench: insert with a kick while the key is looked up every cycle. Every lookup accepted after the response to the first stash write hits. In the top bench's ``relocation`` run.
   * - P1
     - Macro slot granted in the low cycle of ``in_ready``. The header accepted at the edge before the drop reads the same macro at the edge of the write.
     - The slot is the cycle after the low cycle, when no header is in L1.
     - Slice bench: steady headers in the bank being written, with a write waiting. The header before the drop returns the old entry and the next header the new one. In the slice bench's ``ordering`` run.
   * - P2
     - Stash compared in L2. A stash write at edge A+1 of a header of that key is seen by the stash, while the tables show the state before it.
     - The stash is compared in L1.
     - Slice bench: a ``stash_write`` of key K landing at edge A and at edge A+1 of a header of key K. The first hits, the second misses. In the slice bench's ``ordering`` run.
   * - F1
     - No handshake. The ring resets and clears its write pointer with its request. The core sees the pointer move first and executes a discarded or a finished command.
     - The handshake (rules 1 to 5).
     - Top bench: ring reset in each ``clk_ring`` cycle of a command's FIFO transfer. Every command runs at most once, and a discarded one never. In the top bench's ``reset_ring`` sweep.
   * - F2
     - A ring reset while the core takes a command. The engine is still running when both ports reopen, and its result reaches the new ring session as an answer to nothing.
     - Rule 6. The engine drops the result of a command that was running when the port closed.
     - Top bench: ring reset during an insert with kicks, then a command right after the ring reopens. Its answer carries its own sequence number, and no other result appears. In the top bench's ``reset_ring`` run.
   * - F3
     - A core reset, and a second one as soon as the core leaves the first. The core takes the ring's old acknowledgement for the new request and clears, while the ring, still open, writes a command that the core then executes after discarding it.
     - Rule 3. The acknowledgement must be seen low and then high.
     - Top bench: a second core reset from 20 ``clk_core`` cycles before to 5 after the node takes the first ``CMD_GO`` that follows a core reset. Every command queued between the two resets is answered ``FAILED`` and its key misses afterwards. In the top bench's ``reset_core`` run.
   * - F4
     - The same two resets one edge apart. The ring's acknowledgement falls and rises again while the core's synchronizer is late, and the core waits for a low it never sees.
     - Rule 1. The request waits until the acknowledgement is seen low.
     - Top bench: core resets one, two and three ``clk_core`` cycles apart. Both sides reopen and the next insert completes. In the top bench's ``reset_core`` run.
   * - F5
     - Power-up with both sides in ``RELEASE``, each closed by the other and holding its acknowledgement. Each pin reset waits in ``pending`` for the other side's acknowledgement to fall, which it does only when that side reopens.
     - Rule 2, last clause. A pin reset that waits in ``pending`` ends the closure, so the held acknowledgement falls.
     - Top bench: the ``reset_both`` run starts from the random register values of seed 32, where both handshakes power up that way (seed 79 does too). Without the fix the ports never open and the run stops at 4 us; with it the run passes, as did seeds 1 to 480 in a one-off sweep.

Runs
~~~~

The figures are from one run of ``model/murphi/run.sh`` on four threads,
which took 10 minutes in all. A failing run stops at its first error, after
a number of states that changes with the thread timing, so only its message
is given.

============================  ==============================================  ==========  ========
Run                           Outcome                                         States      Time (s)
============================  ==============================================  ==========  ========
engine                        pass                                            1,273,824   49
engine, stash lag 4           pass                                            8,858,052   55
engine, stash lag 5           fails, live key missed                                      0
pipeline                      pass                                            5,704,542   153
pipeline, stash in L2         fails, hit differs from the snapshot                        28
pipeline, slot in low cycle   fails, two operations on one macro                          0
fifo_reset                    pass                                            696,833     140
fifo_reset, two commands      pass                                            325,104     59
fifo_reset, no handshake      fails, command executed after being discarded               0
fifo_reset, power-up          pass                                            267,735     56
fifo_reset, power-up, no fix  fails, both ports open and quiet never reached              25
============================  ==============================================  ==========  ========

The lag variants run without parity faults, which do not touch the race
they test. The FIFO model followed the rules above, rather than the states
of ``idt_reset_handshake``, until the power-up case was added, and then
reached 1,053,600 states alone and 443,391 with two commands.
