Interface
=========

This is what Kangaroo-IDT shows at its ports and registers, at both levels.
A testbench is written from it, so every number that verification needs is
given here once. Times are in clock cycles of the named clock unless a unit
is given. A transfer on a valid/ready pair happens at a rising edge of its
clock where both are high.

Top ports (``idt_top``)
-----------------------

===================  ====  =====  ==========  ====================================
Port                 Dir   Width  Clock       Meaning
===================  ====  =====  ==========  ====================================
``clk_core``         in    1                  1.0 GHz core clock
``clk_ring``         in    1                  100 MHz ring clock, asynchronous
``rst_core_n``       in    1      async       core reset, low active
``rst_ring_n``       in    1      async       ring reset, low active
``igN_valid``        in    1      clk_core    header valid, port N (0 to 7)
``igN_hdr``          in    128    clk_core    request header
``igN_ready``        out   1      clk_core    header accepted when high
``egN_valid``        out   1      clk_core    rewritten header valid
``egN_hdr``          out   128    clk_core    rewritten header
``egN_miss``         out   1      clk_core    no translation found
``egN_perr``         out   1      clk_core    a matching entry failed parity
``ring_in_valid``    in    1      clk_ring    flit from the previous node
``ring_in_data``     in    64     clk_ring
``ring_out_valid``   out   1      clk_ring    flit to the next node
``ring_out_data``    out   64     clk_ring
``scan_en``          in    1      both        scan shift enable
``scan_in``          in    18     both        chain inputs
``scan_out``         out   18     both        chain outputs
===================  ====  =====  ==========  ====================================

``egN_miss`` and ``egN_perr`` are meaningful only while ``egN_valid`` is
high, and are driven low otherwise. ``egN_hdr`` holds its last value while
``egN_valid`` is low, and is unknown after a reset until the first header
leaves. The egress has no back-pressure. Slice N
serves ``igN_*`` and ``egN_*``.

Scan chains 2N and 2N+1 run through slice N, chain 16 through the top's
``clk_core`` registers and chain 17 through its ``clk_ring`` registers. In
the RTL the chain outputs are tied low, and the chains are stitched after
synthesis.

Header
------

The header carries the requester ID in bits 95:80 and the PASID in bits 19:0.
The 36-bit lookup key is ``{hdr[95:80], hdr[19:0]}``, so key bits 19:0 are
the PASID and key bits 35:20 are the requester ID. On a hit, bits 19:0 are
replaced by the entry's translated PASID and bits 95:80 by the remap table's
word at the entry's remap index. On a miss the header leaves unchanged. The
other 92 bits always pass through unchanged.

Table entry
-----------

=======  ==================================================
Bits     Field
=======  ==================================================
35:0     key
36       valid
56:37    translated PASID
62:57    remap index (0 to 63)
63       even parity: bit 63 is the XOR of bits 62:0
=======  ==================================================

An entry *matches* key K when its valid bit is set and bits 35:0 equal K.
It *fails parity* when the XOR of all 64 bits is 1. The same format is used
in the ways and in the stash.

Each way holds 512 buckets of two slots. Way 0 uses hash ``h0`` and way 1
hash ``h1`` (the matrices are given in the fill study). Bucket bit 8 is the
bank and bits 7:0 the macro address.

Lookup
------

A header accepted at edge A leaves on ``out_hdr`` (``egN_hdr``) with
``out_valid`` high in the cycle after edge A+5, so the edge that samples it
is A+6: the latency is 6 cycles, in order, one header per cycle. The lookup
sees the stash and both ways as they stood after edge A: the stash is
compared, and the macros take its address, in the cycle that ends at edge
A+1. A change written at or before edge A is seen, and one written later is
not. The remap table is read as it stood after edge A+3.

Outcome, over every location that matches the key (four table slots and
every stash slot):

================================================  ====  =====  =============
Matching locations                                miss  perr   header
================================================  ====  =====  =============
none                                              1     0      unchanged
one or more, all pass parity                      0     0      rewritten
one or more, any of them fails parity             1     1      unchanged
================================================  ====  =====  =============

When several copies pass parity (an entry in flight between the stash and a
way) they hold the same translation; the first in the order way 0 slot 0,
way 0 slot 1, way 1 slot 0, way 1 slot 1, stash slot 0 upward is used.

Slice ports (``idt_slice``)
---------------------------

=====================  ====  =====  ====================================
Port                   Dir   Width  Meaning
=====================  ====  =====  ====================================
``clk_core``           in    1      core clock
``rst_n``              in    1      synchronous reset, low active
``in_valid``           in    1      header valid
``in_hdr``             in    128    header
``in_ready``           out   1      from a register
``out_valid``          out   1
``out_hdr``            out   128
``out_miss``           out   1
``out_perr``           out   1
``upd_valid``          in    1      update request valid
``upd_ready``          out   1      from a register
``upd_op``             in    3      operation, table below
``upd_way``            in    1      way of ``read`` and ``write``
``upd_bucket``         in    9      bucket of ``read`` and ``write``
``upd_slot``           in    1      slot of ``write``
``upd_index``          in    6      stash slot, or remap index
``upd_data``           in    64     entry, probe key, or remap word
``upd_rsp_valid``      out   1      one-cycle response strobe
``upd_rsp_data``       out   128    response
``scan_en``            in    1
``scan_in``            in    2
``scan_out``           out   2
=====================  ====  =====  ====================================

The ingress holds ``in_valid`` and ``in_hdr`` steady until the header is
taken. The slice's ``out_*`` follow the same rules as the top's ``egN_*``:
``out_miss`` and ``out_perr`` are low while ``out_valid`` is low, and
``out_hdr`` holds its last value.

Every ``upd_*`` signal leaves a register at its sender and is captured by a
register at its receiver. The requester holds ``upd_valid`` and the request
fields steady until the transfer. Exactly one request is outstanding at a
time: the requester issues the next one only after the response strobe of
the last, and must accept every response, so the response has no ready.

Update operations
~~~~~~~~~~~~~~~~~

=====  ===============  ==================================================  ===========
Code   Operation        Effect                                              Macro slot
=====  ===============  ==================================================  ===========
0      ``probe``        look up key ``upd_data[35:0]`` everywhere            yes
1      ``read``         read both slots of (``upd_way``, ``upd_bucket``)    yes
2      ``write``        write ``upd_data`` to (way, bucket, ``upd_slot``)   yes
3      ``stash_write``  write ``upd_data`` to stash slot ``upd_index``      no
4      ``stash_clear``  write zero to stash slot ``upd_index``              no
5      ``remap_write``  remap word ``upd_index`` = ``upd_data[15:0]``       no
6      ``stash_read``   read stash slot ``upd_index``                       no
7      (none)           no effect, response with zero data                  no
=====  ===============  ==================================================  ===========

A ``write`` changes exactly one entry and never reads the old one. The
stash depth of the slice is 30 (slots 0 to 29). A ``stash_write`` or ``stash_clear`` to a slot at or above the stash depth, and
a ``stash_read`` there, has no effect and returns zero.

The response strobe comes after the operation has taken effect: a ``write``
is in the macro, and a stash or remap write is in its register, before the
edge at which ``upd_rsp_valid`` is first sampled high. So an operation issued
after a response always sees the earlier one. ``upd_rsp_valid`` is sampled
high 2 edges after the transfer for operations 3 to 7, and 2 edges (write) or
4 edges (probe, read) after the edge at which the operation takes a header's
place in L0. A ``probe`` samples the stash and both ways at one edge, exactly
as a lookup does.

Response data:

================  ============  =================================================
Operation         Bits          Content
================  ============  =================================================
``read``          63:0          slot 0 entry
                  127:64        slot 1 entry
``stash_read``    63:0          the stash entry
                  127:64        zero
``probe``         3:0           match at way 0 slot 0, w0 s1, w1 s0, w1 s1
                  7:4           of those matches, the ones that fail parity
                  11:8          valid bit of each of the four slots
                  15:12         parity failure of each of the four slots
                  47:16         stash match, bit 16+i for stash slot i
                  79:48         of those matches, the ones that fail parity
                  111:80        stash slot valid (bit 36 of the entry)
                  127:112       zero
others            127:0         zero
================  ============  =================================================

Bit order for the four table slots is way*2+slot (bit 0 is way 0 slot 0).

Update slot
~~~~~~~~~~~

The macros have one port, shared by lookups and by ``probe``, ``read`` and
``write``. An update uses the macros in a cycle in which no header is in L1.
When the ingress is idle that is the next such cycle. While ``in_valid``
stays high the slice makes one by driving ``in_ready`` low for one cycle, and
does so at most once in any 32 consecutive cycles. With an update waiting
throughout and ``in_valid`` high throughout, exactly one cycle in every 32
is given to updates (31 headers in every 32 cycles, or 0.96875 a cycle).
Stash and remap operations need no slot and never lower ``in_ready``.

Remap writes against lookups follow the rule above: a header sees a remap
word written at or before edge A+3.

Slice reset
~~~~~~~~~~~

``rst_n`` is synchronous and already synchronized to ``clk_core``. While it
is low and for the clearing walk after it, ``in_ready`` and ``upd_ready`` are
low, ``out_valid`` and ``upd_rsp_valid`` are low, and nothing is accepted.
Because the ready outputs come from registers, they are low from the cycle
that follows the first edge sampling ``rst_n`` low. A handshake at that edge
is ignored and its header or request dropped. ``upd_rsp_data`` is meaningful only in the
cycle of ``upd_rsp_valid``. The
walk writes zero to every word of the eight macros in 256 cycles. The stash
and remap table are cleared by the reset itself. The walk starts within 3
cycles after ``rst_n`` rises, and ``in_ready`` and ``upd_ready`` rise within
264 cycles after it. A header in flight when ``rst_n`` falls is dropped. The
minimum length of ``rst_n`` is 2 cycles.

Ring
----

The ring node sits on a unidirectional ring of 64-bit flits in ``clk_ring``.
Each flit that arrives on ``ring_in`` leaves on ``ring_out`` exactly one
cycle later. A request flit addressed to this node leaves as this node's
answer in that same slot; every other flit, and every answer flit, passes
unchanged. A flit addressed to this node with an opcode other than 9 to 12
is a request. A node in ring reset forwards nothing (``ring_out_valid`` low)
and drops what arrives.

Flit format:

=======  ================================================================
Bits     Field
=======  ================================================================
63:60    node address; this node is 4'h1
59:56    opcode: 1 write request, 2 read request; answers 9 write done,
         10 read data, 11 busy, 12 error
55:48    tag, returned unchanged in the answer
47:40    register address
39:32    zero
31:0     write data, or read data in an answer
=======  ================================================================

A request with another opcode, or to an address not in the map, is answered
with opcode 12 (error) and has no effect. The answer keeps the node address,
tag and register address of the request.

Registers
~~~~~~~~~

=======  ==============  =====  ================================================
Address  Name            Kind   Fields
=======  ==============  =====  ================================================
0x00     ``ID``          R      32'h1D7_0001
0x04     ``CMD_KEY``     RW     key bits 31:0
0x08     ``CMD_ARG``     RW     [3:0] key bits 35:32, [23:4] translated PASID,
                                [29:24] remap index
0x0C     ``CMD_GO``      W      [1:0] command: 1 insert, 2 delete, 3 remap
                                write; [6:4] slice. Queues the command.
0x10     ``KICK_LIMIT``  RW     [7:0] kick limit
0x14     ``INJECT``      RW     [0] insert entries with inverted parity
0x18     ``STATUS``      R/W1C  [0] core in reset, [1] tables cleared (sticky,
                                write 1 to clear), [2] command FIFO full
                                (reads 0 while [0] reads 1), [3] result
                                waiting, [12:8] results waiting, [23:16] next
                                sequence number
0x1C     ``RESULT``      R      pops the oldest result: [7:0] sequence,
                                [11:8] code, [19:12] kicks (of an ``INSERTED``
                                or ``PARKED`` insert, else 0), [31] valid
0x20     ``ERROR``       R/W1C  the slot described under Engine: [31] set,
                                [22:20] slice, [19] way, [18:10] bucket,
                                [9] slot. Bits 22:9 are meaningful only while
                                bit 31 is set. Write 1 to bit 31 to clear.
=======  ==============  =====  ================================================

A write to ``ID`` or ``RESULT`` is answered write done and has no effect,
and a read of ``CMD_GO`` returns 0. Bits outside the fields read 0.
``STATUS[12:8]`` counts up to 31 and stays there while more results are
waiting. ``KICK_LIMIT`` and ``INJECT`` are sampled when ``CMD_GO`` is
written. Write-done, busy and error answers carry data 0, except the answer
to ``CMD_GO``.

A command takes at most three register writes: ``CMD_KEY``, ``CMD_ARG`` and
``CMD_GO``. For a remap write, ``CMD_KEY[15:0]`` is the remap word and
``CMD_ARG[29:24]`` its index. The answer to ``CMD_GO`` is the first of
these that applies:

- opcode 12 (error) while ``STATUS[0]`` reads 1, or for a command code of 0;
  nothing is queued;
- opcode 11 (busy) when the command FIFO is full or 255 results are owed;
  nothing is queued and the sequence number is not used;
- opcode 9 with data ``[7:0]`` = the command's sequence number, and the
  command is queued.

Sequence numbers count from 0 after a ring reset, by one for every queued
command, modulo 256. Results come out of ``RESULT`` in sequence order, one
per queued command, and a command's result is owed from the answer that
queues it until it is read from ``RESULT``. A read of ``RESULT`` with none
waiting returns bit 31 low and pops nothing.

Result codes:

====  ===============  ================================================
Code  Name             Meaning
====  ===============  ================================================
1     ``INSERTED``     the entry is in a way; kicks gives the moves
2     ``UPDATED``      the key was present and was rewritten in place
3     ``PARKED``       the entry stays in the stash
4     ``REFUSED``      no free stash slot; nothing changed
5     ``DELETED``      every copy of the key was cleared
6     ``NOT_FOUND``    the key was not present
7     ``REMAPPED``     the remap word was written
8     ``FAILED``       a core reset ended or discarded the command
====  ===============  ================================================

Engine
------

The engine runs one command at a time, in sequence order, on the slice the
command names, through that slice's update port. Insert, delete, the kick
walk and the drain pass follow the reference model exactly; the fill study
gives the hashes, the victim LFSR and the default kick limit. In short:

1. An insert first probes its key. A key found in a way or the stash, with
   good or bad parity, is rewritten in place (``UPDATED``).
2. The new entry takes the lowest free stash slot. With none free, the drain
   pass runs first, and if a slot is still missing the insert is
   ``REFUSED``.
3. The entry moves to a free slot of either candidate bucket, or kicks a
   victim. A kick needs a second free stash slot for the victim. Without
   one, or at the kick limit, the entry in flight stays parked (``PARKED``).
   A table slot that fails parity counts as free, so a victim that fails
   parity is never copied. Free slots are taken in the order way 0 slot 0,
   way 0 slot 1, way 1 slot 0, way 1 slot 1, and a victim takes slot 0 of
   its other bucket before slot 1.
4. Every move writes the new location before it clears the old one.
5. A delete clears every copy of its key, in the ways and the stash, good or
   bad parity, then runs the drain pass if anything is parked.

The drain pass tries every parked stash entry once against its two buckets
and moves it into a free slot if one exists, in the same order as step 3.
It is what lets a slice that has parked entries take inserts again after
deletes.

With ``INJECT[0]`` set when ``CMD_GO`` is written, that insert's entry is
written with bit 63 inverted everywhere it is placed. Because a slot that
fails parity counts as free, a later kick of the same insert can land in the
bucket that holds the injected entry and overwrite it. The result still reads
``INSERTED``, the key then misses without ``perr``, and ``ERROR`` holds the
location.

``ERROR`` keeps the first table slot that the engine wrote over because it
failed parity and counted as free (placement, kick walk or drain pass), until
bit 31 is written with 1. An insert that rewrites a failing copy of its own
key, and a delete, leave it unchanged. A stash slot counts as free only when
its valid bit is 0, so a parked entry that fails parity stays where it is and
its lookups keep reporting ``perr`` until it is deleted. An insert of a key found in more than
one place rewrites the first in probe order and clears the others.

Ordering
~~~~~~~~

- Lookup against an update of the same key: the lookup's outcome follows
  the state after edge A, as above. During a move the entry is always in
  a way or the stash, so a live key is never missed.
- Insert of a present key rewrites it where it is, parked or not. Insert of
  a parity-bad key overwrites the bad copy in place with a good entry.
- Delete of a parked key clears its stash slot. A key is never in flight
  when a delete starts, because commands run one at a time.
- Remap write against lookup: a header sees the word if it was written at
  or before its edge A+3.
- A command written while the command FIFO is full or 255 results are owed
  is answered busy and not queued.
- Commands written while ``STATUS[0]`` reads 1 are answered error; during a
  ring reset they are not seen at all.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous at the pins, each
synchronized in its own domain by two registers and then pipelined. Every
register uses a synchronous reset.

==============  ===============  ===========================================
Reset           Minimum length   Why
==============  ===============  ===========================================
``rst_core_n``  4 clk_core       two synchronizer stages plus setup margin
``rst_ring_n``  4 clk_ring       two synchronizer stages plus setup margin
==============  ===============  ===========================================

A reset may be longer, and may overlap the other in any way. Each side's
internal reset lasts at least until the handshake below is done, however
short the pin's pulse was, so the pin's minimum length covers only its own
synchronizer.

Crossing FIFOs. Commands cross to ``clk_core`` and results back in two
16-entry asynchronous FIFOs with Gray pointers. A side entering reset first
closes its FIFO ports and raises its reset indication, which the other side
sees through a synchronizer. The other side then closes its own ports and
returns an acknowledgement through a synchronizer. Only then does the side
in reset clear its pointers. Each side reopens once both pointers are zero
and the other side is out of reset. No FIFO word is ever read twice or after
it was discarded.

Three rules close the corners that the protocol model found. A side raises
its reset indication only once it sees the other side's acknowledgement low,
so a stale acknowledgement from an earlier reset is never taken as an answer.
A side in reset clears its pointers only after it has seen the
acknowledgement low and then high. A command that is running in the engine
when the core's FIFO ports close has its result dropped, even if the ports
have reopened by the time it finishes.

The ingress stops accepting headers and ``egN_valid`` falls, and the ring
stops forwarding flits, within 6 edges of their own clock after the pin reset
is first sampled low. ``igN_ready`` rises within 256 ``clk_core`` cycles plus
10 ``clk_ring`` cycles after ``rst_core_n`` rises, and the ring forwards again
within 20 ``clk_ring`` cycles after ``rst_ring_n`` rises, whatever the other
reset does.

Core reset alone (``rst_core_n``):

- every slice is reset and runs its clearing walk; the core counts as in
  reset until every slice has finished it;
- ``igN_ready`` is low, ``egN_valid`` low, and the engine stops at once;
- both FIFOs are emptied;
- the ring node answers ``CMD_GO`` with error while ``STATUS[0]`` reads 1,
  sets ``STATUS[1]`` (tables cleared), and queues a ``FAILED`` result for
  every accepted sequence number whose result it has not yet delivered,
  whether that command had finished, was running or was still queued;
- register access on the ring goes on, and the other ring registers,
  ``ERROR`` included, keep their values.

Ring reset alone (``rst_ring_n``):

- all ring registers return to their reset values, sequence numbers restart
  at 0, the ring forwards nothing during the reset;
- both FIFOs are emptied; commands still queued are discarded;
- a command already running in the engine finishes, so the tables stay
  consistent, and its result is dropped;
- lookups go on without a break.

Both together: as both above. After any reset sequence both sides reopen,
and the first command written once ``STATUS[0]`` reads 0 is executed,
provided fewer than 255 results are owed.

Reset values: ``KICK_LIMIT`` is the default from the fill study, and
``CMD_KEY``, ``CMD_ARG``, ``INJECT`` and ``ERROR`` are 0. ``STATUS[1]`` leaves
a ring reset as 1 if the ring side saw the core in reset at any time during
that ring reset, and as 0 otherwise. Out of reset it is set whenever the ring
side sees the core in reset, so after a power-up it reads 0 if the core left
reset before ``rst_ring_n`` fell, and 1 if the core was still in reset 3
``clk_ring`` cycles after ``rst_ring_n`` fell.
