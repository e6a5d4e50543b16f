Fill study
----------

The reference model (``model/idt_model.tcl``) holds one slice's two ways and
stash, and runs the engine's insert, delete and drain as sequences of
update-port operations. The RTL follows it operation by operation. The study
fills one slice with several key patterns and records where the first insert
is refused. A slice must hold 1,741 entries (85% of 2,048) before that
happens. This section gives the hashes, the victim LFSR and the kick limit
that the study chose, and the figures behind them.

Hash matrices
~~~~~~~~~~~~~

Bucket bit j of way w is the XOR of the key bits selected by row j of
``hw``: ``bucket[j] = ^(key & IDT_Hw_ROWj)``. Bit 8 is the bank and bits 7:0
the macro address. The rows are written by ``tclsh model/choose_hash.tcl`` to
``rtl/idt_hash_matrices.vh``, which the RTL includes and the model reads, so
the two cannot disagree.

===  =================  =================
Row  ``h0``             ``h1``
===  =================  =================
0    ``36'h1CD5B48A4``  ``36'h8D2B426DF``
1    ``36'h0FA65CCF9``  ``36'h66DBA16F3``
2    ``36'h85EFB3E47``  ``36'h86F20E66B``
3    ``36'hD42B79A0A``  ``36'h0EE17A128``
4    ``36'hCC8B8A9E9``  ``36'hCFCD52CC5``
5    ``36'h0EAF250BF``  ``36'hF72AC95CC``
6    ``36'hF95BE96C5``  ``36'h7431E4B77``
7    ``36'h91E1B2C84``  ``36'h9F2541C29``
8    ``36'hE551817FD``  ``36'hD7B0F49DD``
===  =================  =================

For example, key ``36'h030012345`` (requester ID 0x0300, PASID 0x12345)
goes to bucket 0x066 of way 0 (bank 0, address 0x66) and bucket 0x1F4 of
way 1 (bank 1, address 0xF4).

A switch meets key sets that are a run of requester IDs times a run of
PASIDs: the functions of a bus with a few PASIDs each, function 0 of every
device, a few buses, or one field in steps under a fixed other. With a
linear hash an aligned set of this kind is a subspace of the keys, and full
rank of a whole matrix says nothing about how it spreads, so the rank rule
names the sets. We take requester IDs in steps of 1, 2, 4, 8, 16, 32 or 256
(functions, devices, virtual functions and buses) and PASIDs in steps of 1,
2, 4 or 8. An aligned run of 2^a requester IDs in steps of 2^r covers
requester-ID bits r+a-1:r, and likewise for PASIDs. For every pair of such
runs with 11 bits in all, so 2,048 keys, the size of a slice, each matrix
must have rank 9 on those 11 columns. Each bucket of each way then takes
exactly four keys of the set. Among them are these:

=========================================  =================  ==========
Key set                                    Requester-ID bits  PASID bits
=========================================  =================  ==========
256 requester IDs with 8 PASIDs each       7:0                2:0
128 requester IDs with 16 PASIDs each      6:0                3:0
function 0 of 64 devices, 32 PASIDs each   8:3                4:0
8 buses, 256 PASIDs each                   10:8               7:0
2,048 PASIDs in steps of 8                 none               13:3
2,048 requester IDs in steps of 16         14:4               none
2,048 requester IDs in steps of 32         15:5               none
=========================================  =================  ==========

The rule also keeps the nine columns of PASID bits 8:0, and the nine of
requester-ID bits 8:0, full rank in each matrix, so an aligned run of 512
in one field maps one to one onto the buckets of each way. In all that is
282 sets of 11 columns and two of 9, which ``idt::hash_faults`` checks in
about 7 ms whenever the model loads the matrices. The model stops with an
error if any of them fails.

The second check is our own. Two keys that share both their buckets can only
ever use those four slots, and with a linear hash the keys that do so form
whole cosets. We therefore stack ``h0`` over ``h1`` and require rank 18 on
PASID bits 17:0, rank 16 on the requester-ID bits and rank 11 on each of the
282 sets. Two keys that differ only in those bits then never share both
buckets. Each set of the rank rule then forms a graph with the 1,024 buckets
as nodes and its keys as edges, four at each node and no two on the same
pair of nodes. Because every node has even degree, such a graph can always
be filled with two keys in every bucket. Every column is also nonzero in
both matrices, and no row has more than 22 ones, so each bucket bit stays
one XOR tree of at most 22 inputs in the hash stage.

Random pairs almost never pass every set, so ``model/choose_hash.tcl``
draws one pair from a fixed seed (0x1D7) and then repairs it. It flips one
bit at a time, at a place drawn from the same seed, and keeps a flip when
it leaves no more faults than before against the rank rule, the pair rule,
the nonzero columns and the row weight. The chosen pair took 2,118 trial
flips, and the script runs in about 30 s.

Victim LFSR
~~~~~~~~~~~

The victim LFSR is a 16-bit Galois LFSR with the polynomial
x^16 + x^14 + x^13 + x^11 + 1. It shifts right, and when the bit shifted out
is 1 it XORs the taps ``16'hB400`` into the result. The reset value is
``16'h6B3D`` and the period is 65,535, which the scripts check.

The engine has one LFSR, shared by all slices, and advances it once per
kick, after using it. The first kick of an insert takes the victim's way
from bit 0 and its slot from bit 1. Later kicks have no choice of way
(the displaced entry may go only to its other way) and take the slot from
bit 1. After reset the states run ``6B3D``, ``819E``, ``40CF``, ``9467``,
so the first kick after reset picks way 1, slot 0.

Kick limit and insert time
~~~~~~~~~~~~~~~~~~~~~~~~~~

The default kick limit is 128 (``IDT_KICK_LIMIT_DEFAULT``, the reset value
of ``KICK_LIMIT``). We chose it from random keys, the hardest pattern, over
100 seeds at the smallest and the chosen stash depth:

=====  =====  =======  ======  =======
Stash  Limit  Minimum  Median  Maximum
=====  =====  =======  ======  =======
16     64     1,784    1,829   1,868
30     64     1,832    1,866   1,904
16     128    1,803    1,848   1,880
30     128    1,831    1,879   1,913
=====  =====  =======  ======  =======

The figures are entries at the first refusal (``tclsh model/fill_study.tcl
spread``, seeds 101 to 200). Over these seeds a limit of 64 leaves 43
entries of margin at a stash of 16, and the kick table below shows a limit
of 8 falling short even at a stash of 30. A limit of 128 keeps at least 62
entries of margin at every depth the architects accept, and doubles only
the rare worst case.

Every insert starts with a probe and a ``stash_write``. Each kick is then a
``stash_write`` of the victim, a ``write`` over it, a ``stash_clear`` of
the entry that moved in, and a ``read`` of the victim's other bucket. The
first kick adds one ``read`` of its victim's bucket. The final placement is
a ``write`` and a ``stash_clear``. A drain pass costs a ``stash_read`` and a
``probe`` for each parked entry, plus a ``write`` and a ``stash_clear`` for
each one it moves. With kick limit L and stash depth D:

====================================  ===============  ======================
Insert                                Operations       Of which use the macros
====================================  ===============  ======================
no kick                               4                2
placed after k kicks                  4k + 5           2k + 3
parked at the limit                   4L + 3           2L + 2
worst case, with a full drain first   4D + 4L + 5      2D + 2L + 3
====================================  ===============  ======================

At L = 128 and D = 30 the worst insert is 637 operations, 319 of them on
the macros. With lookups on every cycle a macro operation waits at most 32
cycles for its slot, so the macro operations take at most 10.2 us. A refused
insert costs one probe and a drain of D entries that moves nothing
(1 + 2D operations).

Fill results
~~~~~~~~~~~~

``tclsh model/fill_study.tcl`` runs every group below and exits non-zero if
any run that must reach 1,741 entries does not. The whole study takes
292 s in one process. The groups (``main``, ``mixed``, ``depth``, ``kick``,
``spread``, ``bad``) can be named on the command line to run them side by
side. Every run except the spread checks, after every update operation,
that each entry being moved is still found by a lookup. At the end of each
phase every live key must hit with its own translation.

Stash depth 30 (the slice's ``STASH_DEPTH``) and kick limit 128 unless a
column says otherwise. Kick
figures cover the inserts up to 1,741 entries. Parked counts the inserts
that ended ``PARKED`` up to that point, and Stash is the stash occupancy
there. At the first refusal the stash is full by definition.

==========================  =======  =====  ==========  =========  =========  ======  =====
Run                         Entries  Fill   Mean kicks  p99 kicks  Max kicks  Parked  Stash
==========================  =======  =====  ==========  =========  =========  ======  =====
Random keys, seed 1         1,879    91.7%  0.62        12         60         0       0
Random keys, seed 2         1,884    92.0%  0.62        14         72         0       0
Random keys, seed 3         1,853    90.5%  0.99        21         128        1       1
Random keys, seed 4         1,883    91.9%  0.89        25         92         0       0
PASIDs from 0x00000         2,078    101%   0           0          0          0       0
PASIDs from 0x00400         2,078    101%   0           0          0          0       0
PASIDs from 0x12345         2,073    101%   0           0          0          0       0
PASIDs from 0x7FF00         2,078    101%   0           0          0          0       0
Requester IDs from 0x0000   2,078    101%   0           0          0          0       0
Requester IDs from 0x0123   2,043    99.8%  0           0          0          0       0
Requester IDs from 0x8000   2,078    101%   0           0          0          0       0
Requester IDs from 0xFF80   2,078    101%   0           0          0          0       0
Random keys, seed 5         1,878    91.7%  0.71        16         66         0       0
... after 1,000 deletes     1,883    91.9%  1.40        23         86         0       0
PASIDs from 0x00400         2,078    101%   0           0          0          0       0
... after 1,000 deletes     1,901    92.8%  1.82        128        128        7       11
==========================  =======  =====  ==========  =========  =========  ======  =====

(``tclsh model/fill_study.tcl main``.) Sequential PASIDs run under
requester ID 0x0300 and sequential requester IDs under PASID 0x00001, and
both wrap within their field (0xFF80 runs through 0xFFFF to 0x0000). Fill
is counted against the 2,048 table slots, so a full table and a full stash
show 2,078 entries (101%). Sequential keys need no kick up to 1,741 entries,
and only the last few hundred inserts before a full table kick. A run of 512
values that starts on a multiple of 512 maps one to one onto the buckets of
each way, and the pair check keeps two values from sharing both buckets. A
run that starts elsewhere is made of pieces of aligned blocks and can reach
fewer buckets (512 requester IDs from 0x0123 reach 291 in each way), but
2,048 consecutive values still come within 35 entries of a full table.

The last four rows are the refill pattern. The slice is filled to its first
refusal, 1,000 table-resident keys chosen at random are deleted, and the
refused key and then new keys are inserted until the next refusal. The
refill reaches 1,883 and 1,901 live entries. Without the drain pass the
parked entries would never leave the full stash, so every insert after the
deletes would be refused.

The ``mixed`` group (``tclsh model/fill_study.tcl mixed``) fills the slice
with requester IDs that have a few PASIDs each, and with runs in steps.
Key n of a set has requester ID
R0 + (n / P) S and PASID P0 + (n mod P) T for P PASIDs per requester ID
and steps S and T, so requester IDs are the outer loop. A set whose
requester IDs wrap moves on to the next PASID. The figures are entries at
the first refusal, with kick limit 128:

==========================================  ======  =======  ========  ========
Set                                         R0      P0       Stash 16  Stash 30
==========================================  ======  =======  ========  ========
256 requester IDs, 8 PASIDs each            0x0000  0x00000  2,064     2,078
256 requester IDs, 8 PASIDs each            0x0000  0x00001  2,064     2,078
256 requester IDs, 8 PASIDs each            0x1200  0x00401  2,064     2,078
256 requester IDs, 8 PASIDs each            0xFF00  0xFFC01  2,064     2,078
128 requester IDs, 16 PASIDs each           0x0000  0x00000  2,064     2,078
128 requester IDs, 16 PASIDs each           0x0000  0x00001  2,064     2,078
128 requester IDs, 16 PASIDs each           0x4500  0x02C01  2,064     2,078
function 0 of 64 devices, 32 PASIDs each    0x0000  0x00000  2,064     2,078
function 0 of 64 devices, 32 PASIDs each    0x3100  0x00401  1,952     1,984
8 buses, 256 PASIDs each                    0x0000  0x00000  2,064     2,078
8 buses, 256 PASIDs each                    0x0800  0x00001  2,057     2,074
PASIDs in steps of 8                        0x0300  0x00000  2,064     2,078
PASIDs in steps of 8                        0x0300  0x00001  2,064     2,078
requester IDs in steps of 16                0x0000  0x00001  2,064     2,078
requester IDs in steps of 16                0x0301  0x00000  2,064     2,078
requester IDs in steps of 32                0x0000  0x00001  2,064     2,078
requester IDs in steps of 32                0x0301  0x00000  2,064     2,078
==========================================  ======  =======  ========  ========

A full table and a full stash of 16 show 2,064 entries. Up to 1,741 entries
no insert of these sets parks and none takes more than 10 kicks. A start
of the form 1 + 1024k makes the PASIDs of each requester ID straddle a
multiple of 8 or 16, so the set is a few aligned pieces rather than one,
and it still fills the table. The lowest figure comes from the set aligned
in neither field, where the requester IDs from 0x3100 in steps of 8 cross
a multiple of 512 and the PASIDs start at 0x00401.

Stash depth, with random keys (``tclsh model/fill_study.tcl depth``, and
``main`` for a stash of 30):

=====  ======  ======  ======  ======
Stash  Seed 1  Seed 2  Seed 3  Seed 4
=====  ======  ======  ======  ======
16     1,857   1,855   1,823   1,852
24     1,872   1,877   1,841   1,867
30     1,879   1,884   1,853   1,883
=====  ======  ======  ======  ======

Kick limit, with random keys and a stash of 30
(``tclsh model/fill_study.tcl kick``):

=====  ======  ======  ======  ======  =================
Limit  Seed 1  Seed 2  Seed 3  Seed 4  Worst insert (ops)
=====  ======  ======  ======  ======  =================
8      1,732   1,717   1,743   1,739   37
16     1,797   1,796   1,777   1,794   69
32     1,849   1,836   1,816   1,843   133
64     1,867   1,875   1,853   1,867   261
128    1,879   1,884   1,853   1,883   517
=====  ======  ======  ======  ======  =================

The worst insert column is 4L + 5 and leaves out the drain.

Why the rank rule matters
~~~~~~~~~~~~~~~~~~~~~~~~~

The ``bad`` group clears the PASID bits 10:0 from row 8 of ``h0``, giving
``36'hE55181000``. The matrix keeps rank 9 over all 36 columns but has rank 8
on PASID bits 8:0. Sequential PASIDs then never change the bank bit of
way 0, so 2,048 of them reach only 256 buckets (512 slots) of way 0. From
0x00400 under requester ID 0x0300 the first insert is refused at 1,566
entries (76%): 512 in way 0, 1,024 in way 1 and 30 in the stash. The study
fails if this pair ever reaches 1,741, because the rule would then no longer
be shown to matter. Random keys do not expose the fault.

A pair can meet the rule on PASID bits 8:0 and requester-ID bits 8:0 and
still fail on runs of both fields. ``model/model_test.tcl`` keeps one such
pair, whose ``h1`` has rank 8 on requester-ID bits 7:0 with PASID bits 2:0.
The 2,048 keys of 256 requester IDs with 8 PASIDs each then reach only 256
buckets of way 1, and the test expects the model to refuse the pair.

Decisions in the engine
~~~~~~~~~~~~~~~~~~~~~~~

The algorithm leaves a few cases open, and the model settles them as
follows. The RTL must do the same.

- A free stash slot is one whose valid bit is 0. A stash entry that fails
  parity is occupied.
- A table slot that fails parity counts as free. When the engine takes
  such a slot as free and writes over it, it sets the sticky error
  register. The register keeps the first location until it is cleared.
  Because step 3 takes a failing slot before any kick, a victim that fails
  parity cannot occur.
- If a probe finds the key in more than one location, an insert rewrites
  the first in the order way 0 slot 0, way 0 slot 1, way 1 slot 0, way 1
  slot 1, stash slot 0 upward, and clears the others. A delete clears
  them all.
- An insert that finds the stash full runs the drain pass and then probes
  its key again, because the drain may have moved a parked entry into one
  of the new entry's candidate slots.
- The drain pass leaves a parked entry that fails parity where it is, so
  its lookups keep reporting perr until the key is deleted or rewritten.
- An insert with injected parity can lose its own entry. The entry is
  written over its first victim, and that slot now fails parity. If a later
  victim of the same insert hashes back to that bucket, the slot counts as
  free and the victim is written over it. The insert reports ``INSERTED``,
  the key then misses without perr, and only the error register shows it.
  ``model/model_test.tcl`` covers this case. A bench that injects parity
  must either expect it or inject only into buckets with a free slot.
- The LFSR is shared by the slices, so the expected fills below hold only
  when one slice takes every insert from reset.

``tclsh model/model_test.tcl`` runs the directed cases: hit, miss, update,
delete, perr in a way and in the stash, overwrite of a failing slot, park at
the limit and with one stash slot left, refusal with nothing changed, the
drain, the operation order of a kick, the rank check on single fields and
on runs of both, and the hash vectors.

Test case files
~~~~~~~~~~~~~~~

The scripts write these files to ``tests/cases/``. Every field is
hexadecimal, one line per item, so ``$readmemh`` reads each line as
successive words and ``$fscanf`` reads it directly.

==================================  ===========================================================
File                                Content
==================================  ===========================================================
``hash_vectors.hex``                320 lines of ``KEY H0 H1`` (9, 3 and 3 digits)
``fill_random_s1.hex``              random keys, seed 1
``fill_pasid_<start>.hex``          sequential PASIDs under requester ID 0x0300
``fill_rid_<start>.hex``            sequential requester IDs under PASID 0x00001
``fill_refill_random.hex``          fill, 1,000 deletes and refill, random keys
``fill_refill_pasid.hex``           the same with PASIDs from 0x00400
``fill_r256p8_1200_00401.hex``      256 requester IDs from 0x1200, 8 PASIDs each from 0x00401
``fill_r128p16_0000_00001.hex``     128 requester IDs from 0x0000, 16 PASIDs each from 0x00001
``fill_d64p32_0000_00000.hex``      function 0 of 64 devices from 0x0000, 32 PASIDs each from 0
``fill_expected.txt``               the model's results for each fill file
==================================  ===========================================================

The fill files have lines of ``OP KEY TRANSLATION``. OP is 1 for an insert
and 2 for a delete. KEY has 9 digits. TRANSLATION has 7 digits and is entry
bits 62:37, so the remap index is bits 25:20 and the translated PASID bits
19:0. A delete carries 0. The plain fill files have 2,112 inserts, more
than a slice and its largest stash can hold. The model refuses every insert
after the first refusal, because a refused insert changes nothing. The
refill files stop at the first refusal, then delete, then insert 2,112
more.

``fill_expected.txt`` has one line per file and stash depth, at a stash of
30 for every file and also at 16 for the ``mixed`` files. The columns are
file name, stash depth, kick limit, line of the first refusal, live entries
there, and for the refill files the live entries after the deletes, the line
of the second refusal and the live entries there. The ``-write_cases``
option of ``model/fill_study.tcl`` rewrites the fill files and
``model/choose_hash.tcl`` the hash vectors.

What the study does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model runs one command at a time with no lookups. Timing of lookups
against update operations, resets and the ring are covered by the protocol
models and the benches. The model does not cover inserts spread over several
slices through the shared LFSR, parity faults other than injection on
insert, nor key sets beyond those above (for example, requester IDs in steps
of 64 or 128, PASIDs in steps of 16 or more, or several of the sets above
sharing one slice). Random-key figures come from at most 100 seeds per
setting and are a sample, not a bound. Operation counts are given, not
cycles, because the cycles per update operation belong to the RTL.
