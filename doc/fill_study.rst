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
0    ``36'h4AD914839``  ``36'h74E64F13D``
1    ``36'hC9B1FFC4D``  ``36'hCD4FF5DB0``
2    ``36'h1822D10B8``  ``36'hE61448928``
3    ``36'hBBDF00837``  ``36'h002161506``
4    ``36'h06FCA22B9``  ``36'h8D432F3BA``
5    ``36'h5598F37CB``  ``36'hBB3906D14``
6    ``36'hA1B8C01EA``  ``36'h3EFC58C09``
7    ``36'hA6D145F5F``  ``36'h742E65B31``
8    ``36'h8F818827D``  ``36'hE413D28DF``
===  =================  =================

For example, key ``36'h030012345`` (requester ID 0x0300, PASID 0x12345)
goes to bucket 0x065 of way 0 (bank 0, address 0x65) and bucket 0x1E2 of
way 1 (bank 1, address 0xE2).

The script draws rows from a fixed seed (0x1D7) and keeps the first pair
that passes two checks. The first is the rank rule of the table section:
the nine columns of PASID bits 8:0 (key bits 8:0) and the nine of
requester-ID bits 8:0 (key bits 28:20) are full rank over GF(2) in each
matrix. The model checks this whenever it loads the matrices and stops with
an error if it fails.

The second check is our own. Two keys that share both their buckets can
only ever use those four slots, and with a linear hash the keys that do so
form whole cosets. We therefore stack ``h0`` over ``h1`` and require rank 18
on PASID bits 17:0 and rank 16 on the requester-ID bits. Two keys that
differ only in those bits then never share both buckets. Every column is
also nonzero in both matrices. The chosen pair was the 397th draw.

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
16     64     1,744    1,824   1,875
30     64     1,797    1,861   1,903
16     128    1,771    1,843   1,885
30     128    1,814    1,873   1,915
=====  =====  =======  ======  =======

The figures are entries at the first refusal (``tclsh model/fill_study.tcl
spread``, seeds 101 to 200). A limit of 64 leaves three entries of margin at
a stash of 16, and the kick table below shows a limit of 8 falling short
even at a stash of 30. A limit of 128 keeps 30 entries of margin at every depth the
architects accept, and doubles only the rare worst case.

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
161 s in one process. The groups (``main``, ``depth``, ``kick``,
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
Random keys, seed 1         1,888    92.2%  0.89        24         86         0       0
Random keys, seed 2         1,901    92.8%  0.62        14         41         0       0
Random keys, seed 3         1,870    91.3%  0.89        20         128        1       1
Random keys, seed 4         1,861    90.9%  0.98        24         74         0       0
PASIDs from 0x00000         2,078    101%   0           0          0          0       0
PASIDs from 0x00400         2,078    101%   0           0          0          0       0
PASIDs from 0x12345         2,078    101%   0           0          0          0       0
PASIDs from 0x7FF00         2,078    101%   0           0          0          0       0
Requester IDs from 0x0000   2,078    101%   0           0          0          0       0
Requester IDs from 0x0123   2,076    101%   0           0          0          0       0
Requester IDs from 0x8000   2,078    101%   0           0          0          0       0
Requester IDs from 0xFF80   2,078    101%   0           0          0          0       0
Random keys, seed 5         1,880    91.8%  0.75        15         115        0       0
... after 1,000 deletes     1,862    90.9%  1.53        24         50         0       2
PASIDs from 0x00400         2,078    101%   0           0          0          0       0
... after 1,000 deletes     1,941    94.8%  0.54        11         29         0       3
==========================  =======  =====  ==========  =========  =========  ======  =====

(``tclsh model/fill_study.tcl main``.) Sequential PASIDs run under
requester ID 0x0300 and sequential requester IDs under PASID 0x00001, and
both wrap within their field (0xFF80 runs through 0xFFFF to 0x0000). Fill
is counted against the 2,048 table slots, so a full table and a full stash
show 2,078 entries (101%). Sequential keys need no kick up to 1,741 entries,
and only the last few hundred inserts before a full table kick. A run of 512
values that starts on a multiple of 512 maps one to one onto the buckets of
each way, and the pair check keeps two values from sharing both buckets. A
run that starts elsewhere is two pieces of aligned blocks and can reach
fewer buckets (512 PASIDs from 0x7FF00 reach 256 in each way), but 2,048
consecutive values still fill the table.

The last four rows are the refill pattern. The slice is filled to its first
refusal, 1,000 table-resident keys chosen at random are deleted, and the
refused key and then new keys are inserted until the next refusal. The
refill reaches 1,862 and 1,941 live entries. Without the drain pass the
parked entries would never leave the full stash, so every insert after the
deletes would be refused.

Stash depth, with random keys (``tclsh model/fill_study.tcl depth``):

=====  ======  ======  ======  ======
Stash  Seed 1  Seed 2  Seed 3  Seed 4
=====  ======  ======  ======  ======
16     1,857   1,882   1,844   1,831
24     1,873   1,892   1,860   1,849
30     1,888   1,901   1,870   1,861
=====  ======  ======  ======  ======

Kick limit, with random keys and a stash of 30
(``tclsh model/fill_study.tcl kick``):

=====  ======  ======  ======  ======  =================
Limit  Seed 1  Seed 2  Seed 3  Seed 4  Worst insert (ops)
=====  ======  ======  ======  ======  =================
8      1,719   1,727   1,722   1,704   37
16     1,803   1,804   1,793   1,767   69
32     1,858   1,870   1,842   1,807   133
64     1,873   1,885   1,856   1,834   261
128    1,888   1,901   1,870   1,861   517
=====  ======  ======  ======  ======  =================

The worst insert column is 4L + 5 and leaves out the drain.

Why the rank rule matters
~~~~~~~~~~~~~~~~~~~~~~~~~

The ``bad`` group clears the PASID bits 10:0 from row 8 of ``h0``, giving
``36'h8F8188000``. The matrix keeps rank 9 over all 36 columns but has rank 8
on PASID bits 8:0. Sequential PASIDs then never change the bank bit of
way 0, so 2,048 of them reach only 256 buckets (512 slots) of way 0. From
0x00400 under requester ID 0x0300 the first insert is refused at 1,566
entries (76%): 512 in way 0, 1,024 in way 1 and 30 in the stash. The study
fails if this pair ever reaches 1,741, because the rule would then no longer
be shown to matter. Random keys do not expose the fault.

Decisions in the engine
~~~~~~~~~~~~~~~~~~~~~~~

The algorithm leaves a few cases open, and the model settles them as
follows. The RTL must do the same.

- A free stash slot is one whose valid bit is 0. A stash entry that fails
  parity is occupied.
- A table slot that fails parity counts as free. When the engine writes
  over such a slot it sets the sticky error register. The register keeps
  the first location until it is cleared. Because step 3 takes a failing
  slot before any kick, a victim that fails parity cannot occur.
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
drain, the operation order of a kick, the rank check and the hash vectors.

Test case files
~~~~~~~~~~~~~~~

The scripts write these files to ``tests/cases/``. Every field is
hexadecimal, one line per item, so ``$readmemh`` reads each line as
successive words and ``$fscanf`` reads it directly.

===========================  ====================================================
File                         Content
===========================  ====================================================
``hash_vectors.hex``         320 lines of ``KEY H0 H1`` (9, 3 and 3 digits)
``fill_random_s1.hex``       random keys, seed 1
``fill_pasid_<start>.hex``   sequential PASIDs under requester ID 0x0300
``fill_rid_<start>.hex``     sequential requester IDs under PASID 0x00001
``fill_refill_random.hex``   fill, 1,000 deletes and refill, random keys
``fill_refill_pasid.hex``    the same with PASIDs from 0x00400
``fill_expected.txt``        the model's results for each fill file
===========================  ====================================================

The fill files have lines of ``OP KEY TRANSLATION``. OP is 1 for an insert
and 2 for a delete. KEY has 9 digits. TRANSLATION has 7 digits and is entry
bits 62:37, so the remap index is bits 25:20 and the translated PASID bits
19:0. A delete carries 0. The plain fill files have 2,112 inserts, more
than a slice and its largest stash can hold. The model refuses every insert
after the first refusal, because a refused insert changes nothing. The
refill files stop at the first refusal, then delete, then insert 2,112
more.

``fill_expected.txt`` has one line per file with these columns: file name,
stash depth, kick limit, line of the first refusal, live entries there, and
for the refill files the live entries after the deletes, the line of the
second refusal and the live entries there. The ``-write_cases`` option of
``model/fill_study.tcl`` rewrites the fill files and ``model/choose_hash.tcl``
the hash vectors.

What the study does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model runs one command at a time with no lookups. Timing of lookups
against update operations, resets and the ring are covered by the protocol
models and the benches. The model does not cover inserts spread over
several slices through the shared LFSR, parity faults other than injection
on insert, nor key patterns beyond those above (for example, strides other
than 1, or PASID runs under many requester IDs at once). Random-key figures
come from at most 100 seeds per setting and are a sample, not a bound. Operation counts
are given, not cycles, because the cycles per update operation belong to
the RTL.
