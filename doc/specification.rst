Andijan-CT specification
========================

Andijan-CT is the connection table of the switch load balancer. It serves four
ingress pipes. For every lookup it hashes the flow key, reads four ways of
digest buckets and returns whether the flow has a live entry and which pool
version it uses. A flow without a live entry is offered to a learning filter,
and a new flow is queued to the control plane, which writes entries back with
inserts and deletes. The block is built in ASAP7 at 1.0 GHz.

The ports, registers and every ordering rule that you can observe from outside
are given in the Interface document. This document gives the function behind
them, the pipeline, the memories, clocks and resets, and the floorplan.

Levels
------

=============== ===================== ======================== =================================
Level           Module                Instances                Planned size
=============== ===================== ======================== =================================
partition       ``lookup_pipe``       ``pipe0`` to ``pipe3``   22,000 logic cells and flops,
                                                               about 30,500 placed, 9 macros
top             ``connection_table``                           20,000 own logic cells and flops,
                                                               about 30,000 placed, 11 macros
=============== ===================== ======================== =================================

The logic cells and flops come from synthesis and scan. The tree, hold, repair
and port buffers are added by the layout stages, and the placed sizes count
them from the routed runs P10 and T28 (``scripts/cell_kinds.tcl``, without
fill, decap and tap cells):

======================== ================== ==================
Kind                     Partition (P10)    Top (T28)
======================== ================== ==================
logic                    17,249             12,446
flops                    4,986              7,583
clock gates              120                50
clock buffers            1,070              869
hold cells               3,478              1,591
repair buffers           2,538              4,939
port buffers             811                1,699
detour buffers           0                  137
scan and tie cells       177                359
total                    30,429             29,673
======================== ================== ==================

The top's synthesized logic has been about 20,000 cells since run T20
(19,661), against a first plan of 15,000. Its repair buffers drive the long
wires along the strip and down the east column, and its port buffers serve
1,725 pins.

One partition is hardened once and placed four times. Its RTL is the same for
every pipe, and the top passes the pipe number with each candidate. The number
of ways is the parameter ``WAYS`` of ``lookup_pipe`` (3 to 5). The top
instantiates the partition with no parameter override, so the default is the
hardened value. The default is 4: the first synthesis (see ``runs/``) decides
whether it stays.

Partition ports
---------------

The partition's ``lookup_`` and ``result_`` ports sit on its south edge in the
same order as the top pins below them. ``candidate_``, ``update_``, ``stat_``,
clock, reset and test ports sit on the north edge. The partition's ``rst_n`` is
the top's synchronized core reset, registered once beside each partition, and
acts synchronously. A partition therefore enters and leaves reset one cycle
after the top's own logic, and so do the insert router and the insert stages.

====================================== ===== ===============================================
Port                                   Dir   Function
====================================== ===== ===============================================
``clk``, ``rst_n``                     in    core clock, synchronized core reset
``scan_enable``, ``test_mode``         in    test controls
``scan_in[7:0]``                       in    scan chain inputs
``scan_out[7:0]``                      out   scan chain outputs
``lookup_valid``, ``lookup_key``,      in    lookup, as at the top
``lookup_vip``, ``lookup_tag``
``lookup_ready``                       out   lookup accepted
``lookup_enable``                      in    ``CONTROL`` bit 0, held in the top
``result_valid``, ``result_tag``,      out   result, as at the top
``result_hit``, ``result_version``
``candidate_valid``                    out   one-cycle candidate, no ready
``candidate_key[295:0]``,              out   key, VIP, current version, hint
``candidate_vip[9:0]``,
``candidate_version[5:0]``,
``candidate_hint[5:0]``
``candidate_position0..2[12:0]``       out   filter positions
``update_valid``,                      in    update word, pipe field ignored; sent only
``update_data[63:0]``                        against a credit
``update_credit``                      out   one-cycle pulse, one intake entry freed
``update_version_valid``,              in    version write, one-cycle pulse
``update_version_address[7:0]``,
``update_version_data[63:0]``
``stat_lookup``, ``stat_hit``,         out   one-cycle event pulses for the counters
``stat_update``, ``stat_malformed``
``stat_clear_done``                    out   level, high once the clear is done
====================================== ===== ===============================================

Hashing
-------

Two CRCs are computed over the 296-bit key, CRC-32 with polynomial
``0x04C11DB7`` (called ``c``) and CRC-32C with polynomial ``0x1EDC6F41``
(called ``d``). Both start from zero, take key bit 295 first, are not reflected
and have no final inversion, so every CRC bit is the XOR of a fixed set of key
bits. One step of the register for key bit ``k`` is::

    feedback = crc[31] ^ k
    crc      = {crc[30:0], 1'b0} ^ (feedback ? POLY : 32'h0)

The fields below are cut from the two CRCs. The digest shares no bit with any
way index.

================= ======================================= ==========================
Field             Bits                                    Use
================= ======================================= ==========================
``index0``        ``c[8:0]``                              bucket of way 0
``index1``        ``c[17:9]``                             bucket of way 1
``index2``        ``c[26:18]``                            bucket of way 2
``index3``        ``{c[31:27], d[3:0]}``                  bucket of way 3
``index4``        ``c[8:0] ^ c[26:18]``                   bucket of way 4 (``WAYS`` = 5)
``digest``        ``d[23:4]``                             entry tag (20 bits)
``position0``     ``c[12:0]``                             filter bit in macro 0
``position1``     ``c[25:13]``                            filter bit in macro 1
``position2``     ``{c[31:26], d[30:24]}``                filter bit in macro 2
================= ======================================= ==========================

Table
-----

Each way holds 512 buckets in two 256 x 128 banks. Bit 8 of the way's index
selects the bank (bank 1 when it is 1), and bits 7 to 0 are the macro address.
A bucket is one 128-bit word of four 32-bit entries, entry ``e`` in bits
``32e+31`` to ``32e``.

============ ========= ===================================
Entry bits   Field     Meaning
============ ========= ===================================
19:0         digest    digest of the stored flow
25:20        version   pool version of the stored flow
26           valid     entry is in use
31:27        reserved  written as zero, ignored on read
============ ========= ===================================

The version table is one 256 x 64 macro. Word ``vip[9:2]`` holds four VIPs,
VIP ``v`` in bits ``16(v mod 4)+15`` to ``16(v mod 4)``, with the current
version in the low 6 bits of that field, the previous version in the next 6
bits and 4 reserved bits.

Lookup
------

A lookup reads the version word of its VIP and the bucket of every way. An
entry matches when it is valid, its digest equals the lookup's digest, and its
version equals the current or the previous version of the lookup's VIP. Of the
matching entries the lowest way wins, then the lowest entry. A match gives hit
1 with the entry's version. Without a match the result is hit 0 with the
current version, and the lookup becomes a learn candidate.

A candidate carries the key, VIP, current version, the three filter positions
and a 6-bit hint (bit 5 valid, bits 4 to 2 way, bits 1 to 0 entry). The hint
names the first valid entry, by way and then entry, whose digest matches but
whose version is dead. Without one it names the first invalid entry of the
buckets read, and without one of those it is zero. An entry stores no VIP, so
no valid entry with another digest is ever named. The hint can be stale by the time the
control plane reads it.

Pipeline
--------

A lookup is accepted at edge ``n`` and its result is on the pins after edge
``n+9``. The latency is 9 cycles for every lookup, and a result has no ready.

======= ========================================================================
Stage   Work
======= ========================================================================
L0      input register at the south edge (key, VIP, tag, slot kind)
L1      CRC partial sums registered, version macro read (address from L0)
L2      CRC sums complete, way indices, digest and positions registered,
        version word registered
L3      index registers duplicated beside each way, bank enable from bit 8
(RAM)   bank macros capture the address on the edge that ends L3
L4      bank mux on the read data, registered (``WAYS`` x 128 bits)
L5      16 digest compares and live checks, registered as match and live vectors
L6      priority select, hit, result version and hint, registered
L7      result and candidate registers in the logic
L8      result register at the south edge, candidate register at the north edge
======= ========================================================================

The 296-bit key travels with the lookup to the candidate register. Its stages
are clock gated by the stage valid, and the key registers at L0 and L1 are
duplicated to split the fanout into the two CRC trees.

Slots
-----

Every cycle the partition fills its L0 slot with one of, in this priority:
a write-buffer flush, a version write, an update, or a lookup. ``lookup_ready``
is low in every cycle that a higher-priority slot is taken, before the clear
after reset is done, and while the lookup enable is 0. The partition decides
``lookup_ready`` one cycle ahead from ``lookup_enable``, so a change of the
enable shows on ``lookup_ready`` one cycle later. The top registers
``CONTROL`` bit 0 beside each partition, so a change of the register reaches
``lookupN_ready`` two cycles later.

An update (insert or delete) is a read-modify-write of one bucket, because the
bank macros have no write mask. Its slot reads the bucket at L3 like a lookup.
At L4 the entry is merged into the read word, and the merged word, its way,
bank and bucket are held in a one-entry write buffer. The buffer is written to
its macro in the first cycle in which that bank is idle: the lookup at L3
enables the other bank of that way, or the slot at L3 is empty or belongs to
another way. While the buffer is full, every lookup that reads the same bucket
takes the buffer's word in place of the macro data. A later update of the same
bucket merges into the buffer. An update of another bucket waits at the intake
until the buffer is empty and no update of the buffered bucket is still in the
pipeline. A buffer that is still full 8 cycles after it was
filled takes the next slot as a flush, which writes it. A merge into a full
buffer does not restart that count. A buffer that is written and filled again
on one edge starts a new count. Under traffic that keeps the bank busy an
update therefore costs two slots, and otherwise one. The buffer fills 5 edges
after the update's slot, so a flush slot comes 14 edges after it.

A version write takes one slot. Its address and word are held in a register,
and the macro writes the whole 64-bit word on the edge that ends the slot's L0,
in place of that slot's read, so the lookup in the next slot reads the new
word. Version writes must be at least 3 cycles apart, which every pair of APB
accesses is. The top registers the write, address and word again beside each
partition, so all four pipes receive it on the same edge, one cycle after the
core registers issue it.

A malformed update (opcode 0 or 3, or a way not below ``WAYS``) is dropped at
the intake without a slot and counted. Its credit is returned. One entry leaves
the intake per edge. A malformed entry at the head is dropped on the next edge,
whatever takes the slot.

Clear
-----

After the partition's reset it writes zero to every address of every bank
macro and of the version macro, one address a cycle for 256 cycles. Until the
clear is done the partition takes no slot, so no lookup, update or version
write is accepted, and ``clear_done`` is low.

Learning filter
---------------

Each pipe's candidate crosses the north strip through one transport register
into a holding register at the arbiter. The holding register keeps the newest
candidate: a candidate that arrives before the older one was granted replaces
it, and the older one is counted as overwritten. Every cycle the arbiter grants
one pipe with a full holding register, round robin starting after the pipe
granted last, and the first grant after reset goes to pipe 0. A holding
register that is granted and written on the same edge keeps the new candidate.
Overwrites are counted whether learning is enabled or not.

The grant is registered. From the holding registers' full flags, the
candidates arriving in their transport registers and the grant of the
current cycle, the arbiter forms the full flags and the last grant of the
next cycle and ranks the pipes from them one cycle ahead. It keeps the result
as the one-hot grant to the holding registers, and as an encoded copy for
each quarter of the 359-bit candidate mux (record, words and bits, 90 bits a
quarter, 89 in the last). The grants are the same, cycle for cycle, as a
ranking of the full flags in the cycle itself, but the mux's select starts
at a register beside it. With the ranking in the same cycle, the select ran
from the full flags across the strip through about 250 ps of select buffers,
and runs T29, T31, T31u and T32 missed setup at SS by 44.1 to 56.4 ps from
it into the filter's first stage.

The filter has two generations, each of three ``128 x 64`` macros, one per
filter position. For position ``p`` of a candidate from pipe ``q`` the word is
``p[12:6] ^ {5'b0, q}`` and the bit is ``p[5:0]``, so one flow is learned
separately for each pipe. A flow is seen when its three bits are all set in
the current generation or all set in the previous generation.

A candidate granted at edge ``g`` is registered with its word addresses and its
three one-hot bit masks. Its words are read from all six macros at edge
``g+1``, and the admission decision is registered at edge ``g+2``. It is
admitted when it is not seen, the learn enable is 1 and the learn queue has
room. The decision register issues the three filter writes (one-hot masks) to
the current generation and the queue write at edge ``g+3``.

The writes of the two admissions decided just before a candidate are not in
its read data: one lands after its read, the other on the same edge. For each
macro the decision therefore compares the candidate's word address with those
two admissions' words, and on a match takes the newest one's read word with
its bit set. A flow that repeats on the next cycle, or two cycles later, or
that shares a word with a flow just before it, is so decided on current bits.

Every word has a valid bit, kept in flops beside the macros and sampled with
the read. A word without it reads as zero, and a write to it writes the whole
word (the new bit alone), chosen from the valid bit at the write edge. The
generation interval counts core cycles. When it expires the two generations
swap roles, and every valid bit of the new current generation is cleared on
that edge. The interval is at least 256 cycles, and every write of the interval
register restarts the count. The write reaches the filter one cycle after the
core registers execute it, from a register beside the filter, because the swap
that it can cancel fans out to 384 valid bits.

A candidate's seen test and its writes use the roles in force just before its
read edge, so a swap never splits one decision, and its writes always land in a
generation that the swap did not clear. Forwarding compares per macro,
whichever role the macro has.

Learn queue
-----------

The queue holds 64 records of 320 bits in five ``64 x 64`` macros (record
``i`` is word ``i`` of all five). Room means that the records stored plus the
admissions decided but not yet written are fewer than 64. A record stops
counting as stored on the second edge after its beat 1 is taken: the release
is registered beside the drain on the first edge and reaches the count, which
stands beside the filter, on the second. The count and the room test are
registers, so a decision registered on that second edge still counts the
record, and a decision on the next edge does not. Records leave in the
order they were admitted, as three 128-bit beats each. A candidate that is seen
is counted as filtered, even while the queue is full.

======== ======= =================================
Record   Width   Field
======== ======= =================================
295:0    296     key
305:296  10      VIP
311:306  6       current version
313:312  2       pipe
319:314  6       hint
======== ======= =================================

Beat ``b`` carries its number in bits 127 and 126 and record bits
``126b+125`` to ``126b`` in bits 125 to 0. Beat 2 carries record bits 319 to
252 in bits 67 to 0, and bits 125 to 68 are zero. A receiver that sees beat 0
where it expects beat 1 or 2 drops the record that it had begun.

The beats leave through a two-entry output buffer beside the learn pins.
``learn_valid`` and ``learn_data`` are the entry under a one-bit read pointer,
which advances on every beat taken. The pointer is held in five equal
registers, one for ``learn_valid`` and the queue itself and one for each
quarter of ``learn_data``, because a single register driving all 129 muxes
missed the learn output budget by 16.6 ps in run T26. These five are the only
registers that ``learn_ready`` reaches, so the hold delay that this input
needs against the top's late register clock stays on a few short nets. The rest of the
queue learns of a taken beat a cycle later from a registered copy of the
pointer, and refills that entry or marks it empty then. While ``learn_ready``
stays high, an entry is refilled on the edge at which the other one is taken,
so the port carries one beat per cycle, across records as well. With the
output buffer empty, a record written at edge ``g+3`` offers beat 0 after edge
``g+5``, so it can be taken at edge ``g+6``. A record's beat 2 is read out of
the macros on the edge after its beat 0 is taken, before the record stops
counting as stored.

The queue takes the top's synchronized reset a cycle late from two registers
of its own, one beside the count for the count, the room test and the macro
pointers, and one beside the drain, fixed with the drain's handshake flops,
for the output entries, the pointers and the release. Both sample the same
reset, so the queue leaves reset at one edge. With one register for both, run
T30's first extraction missed setup by 194.6 ps from it to the read pointer.

Inserts
-------

The 64-bit insert stream enters an input register at the south-east pins and
moves on to the router's head register beside it, in the next cycle in which
the head is empty or sends its insert. The router keeps a credit count for
each pipe beside the head, four after reset, one for each entry of the
partition's update intake. When the pipe of the insert at the head has a
credit, the router sends the insert and takes the credit. An insert travels to
its partition through five register stages along an L, up the east column to
the strip and west along the strip above the partitions, and every credit
travels back to the router through the same stages.

Transport stages
~~~~~~~~~~~~~~~~

Every stage is an instance of ``table_insert_stage`` named ``insert_stageN``
in ``connection_table``. A stage holds the 64-bit word (``data``), one valid
bit for each pipe that it or a later stage serves (``valid``, bit ``p`` for
pipe ``p``) and one credit bit for each of those pipes (``credit``). The stage
above a partition drives that pipe's ``update_valid`` and ``update_data`` from
its own registers, registers the pipe's ``update_credit``, and passes the other
bits on. The word is carried whole, and the partition ignores the pipe field
and the reserved bits.

Every register of a stage must be placed together, at the place given
below, and neighbouring stages must stay within about 250 um of wire of each
other, so that each hop fits the cycle at SS.

================= ============ ==========================================================
Instance          Pipe served  Place
================= ============ ==========================================================
``router``                     input register (``pin_*``), head register (``head_*``),
                               credit counts (``credit``) and ``insert_ready``, in the
                               rows just inside the insert pins
``insert_stage1``              east column, west side, about halfway between the insert
                               pins and the strip (y about 110 um), about 130 um of wire
                               from the router and 180 um from ``insert_stage2``
``insert_stage2`` 3            strip's first rows at the mean x of pipe 3's ``update_``
                               pins (about 563 um)
``insert_stage3`` 2            same, above pipe 2 (about 408 um), 155 um from the last
``insert_stage4`` 1            same, above pipe 1 (about 252 um)
``insert_stage5`` 0            same, above pipe 0 (about 97 um)
================= ============ ==========================================================

The valid and credit bits of every stage have a synchronous reset. Each stage,
like the router and the partitions, takes the top's synchronized reset a cycle
later from a register of its own, so the whole transport enters and leaves
reset at one edge and no stage holds an insert or a credit once the router
leaves reset. The stages' registers keep the reset off the long wires. On run
T29's routed database, before its repair round, the synchronized reset reached
the stages above pipe 3 through about 900 ps of buffered wire across the die
and missed setup by 180.0 ps. A core reset clears every stage, sets each count
back to four, and empties the intakes.

Latency and the credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Count edges from the edge ``n`` at which an insert is accepted
(``insert_valid`` and ``insert_ready`` high). With the head empty and a credit
in hand, the insert is in the head register after edge ``n+1`` and is sent at
edge ``s = n+2``, which loads ``insert_stage1``. It is in stage ``j`` after
edge ``s+j-1``, the partition's ``update_valid`` is high in the cycle after
that edge, and the intake takes it at edge ``s+j``. The intake entry leaves at
edge ``s+j+1`` at the earliest, into a slot (the L0 edge of the update) or
dropped as malformed.

An entry that leaves the intake at edge ``x`` pulses ``update_credit`` in the
next cycle. Stage ``j`` registers the pulse at edge ``x+1``, ``insert_stage1``
holds it after edge ``x+j``, and the router's count includes it from edge
``x+j+1``, so a send at edge ``x+j+2`` can use it. When the entry leaves at
once, a credit taken by a send at edge ``s`` is used again at ``s+2j+3`` at
the earliest. That is the credit loop.

====== ================= ==================== ============== =============
Pipe   Stage ``j``       Intake takes it      Earliest slot  Credit loop
====== ================= ==================== ============== =============
3      2                 ``n+4``              ``n+5``        7 cycles
2      3                 ``n+5``              ``n+6``        9 cycles
1      4                 ``n+6``              ``n+7``        11 cycles
0      5                 ``n+7``              ``n+8``        13 cycles
====== ================= ==================== ============== =============

Four credits are enough, and more would do harm. A credit is an intake entry,
so a fifth credit would let a burst to one pipe overwrite an entry. The
partition takes an update of another bucket only once in 7 cycles (see
`Slots`_), so with a loop of at most 13 cycles no more than two of the four
credits are ever in transit at that rate, and the intake never runs empty.

Insert rates
~~~~~~~~~~~~

The rates below hold in a steady phase in which every table is cleared, no
lookup is offered on any pipe, no version write is issued, and
``insert_valid`` is high in every cycle with the next word of the stream. A
testbench measures a rate as the inserts accepted per cycle over a window of
at least 700 cycles that starts at least 200 cycles after the stream starts.
The count may differ from the rate times the window by at most 4.

The streams are:

* distinct buckets: every update of a pipe names another way or bucket than
  the one before it for that pipe,
* merged: every update of a pipe names one way and bucket, with any entries,
* malformed: opcode 0 or 3, or a way not below ``WAYS``, still routed by the
  pipe field.

A stream to one pipe sends every insert to that pipe. A stream over four
pipes takes the pipes in turn (0, 1, 2, 3, 0, ...).

====================== ============== ============== ============== ==============
Stream                 Pipe 0         Pipe 1         Pipe 2         Pipe 3
====================== ============== ============== ============== ==============
distinct, one pipe     1/7 (0.143)    1/7 (0.143)    1/7 (0.143)    1/7 (0.143)
merged, one pipe       4/13 (0.308)   4/11 (0.364)   4/9 (0.444)    4/7 (0.571)
malformed, one pipe    4/13 (0.308)   4/11 (0.364)   4/9 (0.444)    4/7 (0.571)
====================== ============== ============== ============== ==============

====================== ================================
Stream over four pipes Total rate
====================== ================================
distinct               4/7 (0.571), 1/7 for each pipe
merged                 1 (one insert per cycle)
malformed              1 (one insert per cycle)
====================== ================================

For distinct buckets the partition sets the rate. The write buffer fills 5
edges after an update's slot and, with its bank idle, is written on the next
edge, and the next update of another bucket takes its slot on the edge after
that, 7 edges after the one before. A merged update takes its slot on the edge
after it reaches the intake, and a malformed one is dropped on that edge, so
the four credits set the rate at four for each credit loop. Over four pipes in
turn, each pipe has its own credits, and the router sends one insert per
cycle at most.

Lookups take no slot from an update, because an update comes first. Lookups
that read the bank of the buffered bucket in every cycle keep the buffer from
being written, so an update of another bucket then waits for the flush slot
(see `Slots`_), and the distinct rate falls.

Blocking at the head register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router sends inserts in the order they were accepted. An insert whose pipe
has no credit waits in the head register until a credit of that pipe returns,
and every insert behind it waits too, whatever its pipe. The input register
takes one more insert, and ``insert_ready`` then stays low until the head can
send. A stream is therefore accepted at no more than the lowest ``r/f`` over
the pipes, where ``f`` is a pipe's share of the stream and ``r`` its rate for
a stream to that pipe alone.

For example, from an idle router, offer five inserts to pipe 0 for different
buckets and then inserts to pipe 1, back to back from edge ``n``. The first six
are accepted at edges ``n`` to ``n+5``. The fifth waits in the head for the
credit of the first one, whose slot is at edge ``n+8``, and is sent at edge
``n+15``. ``insert_ready`` is low at edges ``n+6`` to ``n+14``, the seventh
insert is accepted at edge ``n+15``, and the sixth, for pipe 1, is sent at
edge ``n+16`` instead of ``n+7``.

``insert_ready`` is a register and depends on ``insert_valid`` alone among the
inputs, so the input register, the head register and the credit counts sit
together at the pins. It is low during a core reset and until every table is
cleared.

Clocks and resets
-----------------

================ =========== =========== ==========================================
Clock            Port        Frequency   Domain
================ =========== =========== ==========================================
``core_clk``     ``clk``     1.0 GHz     partitions, filter, queue, router, registers
``apb_clk``      ``apb_clk`` 100 MHz     APB slave side, asynchronous to ``core_clk``
================ =========== =========== ==========================================

In scan shift (mode ``shift``) ``scan_enable`` and ``test_mode`` are 1 and both
clocks run at 100 MHz.

Both resets are active low, assert asynchronously and are released through a
two-flop synchronizer in their own domain. These synchronizers are the only
flops with an asynchronous reset, and ``test_mode`` bypasses them. Every other
flop has a synchronous reset or none. Every ready output and ``learn_valid`` is
gated by the synchronized reset of its domain, so no transfer is accepted on
the edge at which reset asserts. Each ``resultN_valid`` is gated in the same
way, because its partition enters reset a cycle after the top.

The core's readiness crosses into ``apb_clk`` as one flag, ``core_ready``. It
is low while ``rst_n`` is low or any partition's clear is not done. The flag is
taken through a two-flop synchronizer whose flops are cleared asynchronously by
``rst_n``, followed by two more ``apb_clk`` flops that no reset clears, so the
APB logic only sees it change on a clock edge. While the flag is low, an access
to a core register completes with ``PSLVERR`` and the pending request to the
core is dropped.

Access handshake
~~~~~~~~~~~~~~~~

An access to a core register crosses as a four-phase request and acknowledge,
each through a two-flop synchronizer. The APB side raises the request only when
its synchronized acknowledge is low. Address, write data, read data and the
error bit are held in registers without reset while they cross. The core side
answers every request within 14 core cycles.

Reset lengths
~~~~~~~~~~~~~

``rst_n`` must be low for at least 40 ns (4 ``apb_clk`` periods). The flag's
first two flops clear at once, the third and fourth take it on the next two
``apb_clk`` edges (at most 20 ns), and the request register drops on the edge
after (at most 30 ns). The core's request synchronizer is held in reset
meanwhile, so it samples a low request when the core leaves reset, 10 ns of
margin later at the shortest reset.

``apb_rst_n`` must be low for at least 20 ns (2 ``apb_clk`` periods), so that
both flops of the APB reset synchronizer are cleared in every phase of
``apb_clk``. An access abandoned by the reset still completes in the core within
14 core cycles. Its acknowledge then falls once the core sees the request low,
and the APB side raises no new request until it sees the acknowledge low.

=================== =========================================================
Reset alone         Result
=================== =========================================================
``rst_n``           Core registers, counters, pipelines, holding registers,
                    filter valid bits, queue pointers and credits are reset.
                    ``lookup_ready``, ``insert_ready`` and ``learn_valid`` drop
                    at once, cutting any record in flight. Every partition
                    clears its tables (256 cycles). APB accesses to core
                    registers complete with ``PSLVERR`` until ``core_ready`` is
                    seen again, about 260 core cycles after release.
``apb_rst_n``       The APB side and its handshake registers are reset and
                    ``apb_pready`` is low. An access in flight is abandoned,
                    and the core finishes it (a write still lands). Core
                    registers, tables and traffic are not touched.
=================== =========================================================

Scan and clock gating
---------------------

Every flop is replaced by a scan flop after synthesis and stitched by location
into chains, each in one clock domain, none ending on a synchronizer's first
stage. A partition chain holds at most 1,000 flops, and a chain of the top's
own at most 1,100, because the top's 7,175 flops on ``core_clk`` must share 7
of its 8 ports (the eighth serves the 85 flops on ``apb_clk``). The partition has 8 chains (``scan_in[7:0]``,
``scan_out[7:0]``). The top has 40: chains 0 to 31 pass through the partitions,
8 for each, and chains 32 to 39 are the top's own. The scan ports stand in the
RTL, outputs tied low until the chains are stitched. Clock gates are
``ICGx1_ASAP7_75t_R`` cells behind the ``clock_gate`` wrapper, with the test
enable on ``scan_enable``, and the partition's tree stage sizes them to
``ICGx2_ASAP7_75t_L``. Leaving shift needs both resets, because shifting
leaves handshakes, pointers and the clear state random.

Floorplan
---------

Top
~~~

The die is 672.912 x 296.64 um (199,611 um2, 2.27 to 1), within the
specification's goal of 200,000 um2. Its width is the row of four partitions
with 10 um plain channels between them, one more channel and an east column of
about 50 um. Its height is two rows of port buffers below the row, the
partition and a 77 um strip along the north. Pipe 0 is in the west, and each
partition's south pins lie straight above the top's lookup and result pins.
The outline stays on the 0.144 um by 0.96 um grid of the partition origins,
so the tracks of every pin layer and the reserved M6 tracks line up across
levels.

Over a partition the top routes only on M7, which is vertical, so no
east-west top wire can cross one. The strip carries the east-west buses on M2,
M4 and M6. The six filter macros stand against the north edge above the
channel between pipes 1 and 2, in two groups of three with a 12 um logic gap
between them, and the buses pass below them in one lane of about 40 um. Each
macro faces a 10 um channel, or the gap, with its pin edge. The arbiter, its
pointer, the candidates' valid bits and the filter's decision logic belong
between the macros' pin channels, because under round robin the grant to
pipe 3 depends on pipe 0's valid bit in the same cycle. The clock, reset and
test pins are over the logic gap, which is also the centre of the partition
row.

The east column holds the learn queue's macros against the east edge from the
north edge down, and the learn and insert logic beside their pins at the east
end of the south edge. The data from the filter to the queue, and from the
insert pins to the partitions' ``update_`` ports, therefore runs in an L,
along the strip and down the east column around pipe 3's north-east corner.
The APB block is at the west end of the strip.

The two rows of port buffers run the full width of the die. Above them, up to
the partitions, rows are kept only below the channels and the east column. The
partitions' south pins stand 0.384 to 0.432 um apart, and each lookup and
result wire runs on M5 from its buffer straight up into its pin. The M5 straps
below a partition therefore stand in the middle of a gap between two pins, a
VSS strap and a VDD strap in neighbouring gaps, and reach up to a band of M6
bundles along the rows, which the M7 bundles cross. The rails below the
partitions are then fed every 5.4 um like the rest of the die, rather than
only at the channels.

No top register stands below the partitions. The placement stage fails if one
does (``scripts/strip_rows.tcl`` counts the registers below the partitions'
top edge within the partition row, and the east column beside the row is not
counted), and it moves a register that the placer left there to the east
column or up to the strip before legalization. Each pipe's reset synchronizer
(``lookupN_reset_sync``) gates that pipe's ``lookupN_ready`` and
``resultN_valid`` so that no transfer is accepted on the edge at which
``rst_n`` falls. Both of its flops are asynchronously cleared and stand in the
strip's first rows above the partition's east end, on the partition's tap. The
AND gates stay in the port buffer rows beside their pins, and the
synchronizer's output reaches them down the channel east of the partition,
with a BUFx16f at the top and the foot of the channel, which has no rows for a
repeater between. That wire is timed as an output path: less 30 ps of
uncertainty, the output delays leave 570 ps to ``lookupN_ready`` and 520 ps to
``resultN_valid`` for the synchronizer's clock to output, some 240 um of wire,
the gates and the port buffer.

``rst_n`` reaches the five reset synchronizers' clear pins over a chain of
BUFx16f buffers along the synchronizers' row, from a hub below the port, with
repeaters about every 160 um. The chain and its nets are dont-touch and the
routing stages lift them onto M6 and M7. ``east_reset_sync`` gates
``learn_valid`` and ``insert_ready`` and stands in the rows just inside the
``learn_valid`` pin, since that pin's bound of 450 ps from ``rst_n`` is the
tightest of the ten and its path the longest; the chain turns down the east
column to it. Its inverter and the two gates stand beside it and beside their
port buffers, with no buffer between a gate and its port buffer, and they are
dont-touch. ``rst_n`` stands on the north edge just east of the filter
macros, rather than beside ``clk``, which shortens the path to the south-east
corner by about 55 um and lengthens that to pipe 0, whose bound leaves the
most to spare.

A top register whose data comes from one partition pin, directly or through
one gate, or whose output reaches only partition pins, is an interface
register. The interface registers are grouped by partition and port prefix
(``candidate_``, ``update_``, ``stat_`` and so on), or by prefix alone where
one register serves several partitions (the router's transport registers). Each
group gets a region in the strip above its pins, as wide as its registers' pin
span plus 2 um on each side and deep enough for its padded cells at 45%
density, stacked above any region that it meets. The registers are seeded over
the region's rows at their pins' x and held there through global placement,
and the region then binds every later legalization. The partition's 500 ps
budget at its north pins leaves the top less than 400 ps for the wire, and a
register placed with its other logic missed it by up to 265 ps (run T19). A new
group needs nothing but its registers: a register that meets the rule above
joins the group of its pins' partition and prefix, and a pipeline stage that
touches no partition pin is left to the placer.

The channels between the partitions have no rows, so they hold no top cells. A top
net whose pins lie on both sides of a partition is split by a buffer where its
path turns, at the top of the east column or of a channel, or at the foot of a
channel for the cells in the rows below the partitions. Repair and tree
buffers laid on such a net then stay on one side, and the number of top nets
whose global route passes through a partition below M7, other than in the
gcells of their own pins on it, must be zero.

Partition
~~~~~~~~~

About 150 x 200 um at 52% starting utilization. The clock tree, hold buffers
and scan repair may take the routed partition to at most 65%. Each way is one
column of its two banks stacked, pins facing the logic. Columns sit at the west edge
(mirrored, pins east), back to back in the middle, and at the east edge, which
leaves two logic aisles that each serve two ways. A south band holds the input
registers and both CRC trees next to the lookup pins. The version macro stands
upright (no rotation, mirroring only) at the south end of a logic aisle,
because turning a macro by 90 degrees puts its gates across the gate direction
of every other cell. The clock pin is at the north edge centre, and the trunk
runs on M5 and M6.

Clock trees
~~~~~~~~~~~

Each level's tree is built by the OpenROAD tree builder from LVT BUFx4, BUFx8
and BUFx12f and then adjusted by the flow. Above the leaves, clock nets are
routed on M5 and M6 in the partition and on M6 and M7 at the top. The global
router treats that layer range as a preference, so after global routing every
guide of such a net below the trunk layers, other than at the net's own pins,
is moved up to the trunk layer of its direction.

In the partition, every register sits below the same levels: the builder's
tree from the clock pin to the clock gates, one gate, and two builder levels
below the gate. Each clock gate is an LVT ICGx2 placed at the centre of its
registers. A gate whose registers span more than 60 um in width plus height is
cloned before the tree is built, once for each group that halving its
registers along the longer side gives (a group below 32 registers only while
it spans more than 120 um), and a group with a memory column between its
registers is first cut at the column. The partition's 28 gates become 120
(122 in run P7, which did not cut at the columns). The 108 ungated registers
are grouped the same way, and each of their five groups hangs on a BUFx4
where a gate would stand. A gate with its enable tied
high would match the gated branches better, but the timer passes no clock edge
through it and would leave those registers untimed.

The builder's own delay buffers are then taken out, and the branches are
balanced to the latest one, which gets no delay. Every other branch gets BUFx4
ahead of its gate, rounded to the nearest step of about 24 ps, and is then
trimmed to within a quarter step by a faster size for one of them (BUFx4f or
BUFx6f) or by one more BUFx6f. The insertion delay is therefore that of the
latest branch itself: 305.8 ps at SS in the view of run P8 (316.0 ps in P7,
493.9 ps in P6), with the registers' arrivals 45.1 ps apart from the earliest
to the latest (46.8 ps in P7, 95.7 ps in P6). Because every branch is made of
the same cells, the port registers stay within 22.0 ps of the mean (signoff's
port skew in P8), where in P6 a chain of BUFx4 ahead of the ungated registers
put some of them 36 to 55 ps after the mean at FF.

The bank and version macros hang on a branch of their own: a BUFx12f beside
the clock pin, a BUFx12f every 40 um on the line to each memory's clock pin,
and BUFx4 delay buffers halfway along it. Each memory is clocked 50 ps
(``MACRO_CLOCK_LEAD_PS``) ahead of the mean arrival of the registers that
launch into it. That gives the read path the time back and leaves the macros'
50 ps of hold to those registers, and levels taken out of the register tree
never lie between a memory and its registers. The tree stage writes each
memory's lead to ``reports/cts_memories.txt`` and stops with an error when a
memory is clocked more than one delay step (``CLOCK_DELAY_STEP_PS``, 24 ps)
after its target, because hold repair would otherwise pad its inputs. The view
reports list the same leads below the registers' line. In the views of P8 they
are 50.8 to 79.0 ps at SS and 31.5 to 62.6 ps at FF.

The top's clock is one tree. A root buffer beside the clock port drives a
trunk along the strip on M6 and M7, west and east, with a node above each
partition's clock pin and a BUFx12f every 120 um between nodes. Each node
drives a tap, and a tap drives exactly two loads: a buffer just above the
partition's clock pin, and the root of the branch of the top's registers at
that tap. These are the partition's interface registers and every other
register in the rows of the interface regions above the partition, the reset
synchronizer among them. The filter and arbiter, in the x range of the filter
macros, have a branch of their own on the root, the east column one on the
trunk's east end, and the other registers hang on the nearest tap. The four
taps are clocked at one time from the port: each tap that the trunk reaches
early gets a chain from its node, above the tap, which the pin and the
register branch then share. A path between a partition register and a top
register at its tap therefore shares its clock down to the tap, and only the
two branches below it are derated against each other.

Below each branch root the builder builds its tree, one for each clock gate's
output as well, and each branch is balanced within itself: a node whose
registers are all a delay step or more before the branch's 99.5% quantile
(held within 150 ps of the branch's median) gets one chain at its top. A
partition's registers are clocked at its pin's arrival plus its insertion
delay, the mean register arrival in the partition's clock report of that
corner (``view_SS_clock.txt``, ``view_FF_clock.txt``). The
register branch of each tap is then delayed below the tap, with root-size
SLVT buffers (``TAP_DELAY_CELL``), until its registers' mean meets
its partition's registers at SS, and the chain is then centred between the SS
and FF offsets. The filter's and the east column's branches meet the mean of
the taps. The tree stage writes each partition's offset to the top's registers
at its tap, at SS and FF, to ``reports/cts_taps.txt`` and fails when one
exceeds 15 ps.

The learn queue's five memories have a branch of their own. Their clock pins
are taken off before the builder runs, and a root on the trunk's east end
drives a chain of LVT BUFx12f to a node at the queue's centre, which drives
one BUFx12f beside each clock pin. Each pin is clocked 50 ps
(``MACRO_CLOCK_LEAD_PS``) ahead of the mean of the registers that launch into
its memory, but no earlier than where setup at the inputs that it checks
reaches zero on the tree stage's estimate. The read address limits the read
clocks that way, so they lead by less than the write clocks. The filter's
memories stay on the branch of the strip's middle, whose balancing counts them
with the macro lead. The tree stage writes the lead of every memory clock pin
at SS and FF to ``reports/cts_memories.txt`` and fails when a pin is clocked
after its launching registers' mean at either corner. In probe T29q the
queue's pins lead by 28.7 to 57.6 ps at SS and 22.3 to 41.2 ps at FF, and the
filter's by 30.3 to 60.9 ps and 14.4 to 26.2 ps. The leads are smaller at FF
because the register branches below the taps are SLVT, whose delay falls less
from SS to FF than that of the LVT trunk and queue chain. On the east
branch, as in run T29, the queue was clocked up to 126 ps after its registers.

The builder lays its branches straight across the die, so a branch buffer
that lands over a partition is legalized below the partitions or into the east
column. Before the tree is adjusted, such a buffer goes up to the strip unless
all of its loads lie low in its own column, in which case it goes to their
centre. A clock net that still joins cells on two sides of a partition is
split at the top of its column like a data net, and its wires along the detour
get a buffer every 100 um. The chains of the branch delays follow the same
paths. Skew across the hierarchy is the spread of register clock arrivals at
SS over the top and all four partitions, and must stay within 100 ps.

The channels between the partitions hold no rows, so a data net that runs down
one from the strip to the port buffer rows has no buffer for over 200 um.
Global routing gives M3 no capacity in the channels, less 5 um at each end for
the turns, so these runs take M5 or M7: in run T29 two of them ran 218 um on
M3 and reached their detour buffers with 429 ps of slew against 320 ps. On
T30's tree database the change took global routing's estimate from -231.3 ps
to -212.6 ps of setup and from 258 to 208 slew misses, with no overflow.

The tree stage adjusts the tree on estimated parasitics, and on extracted run
T19 the top's registers came 65 ps later and the partitions' clock pins 58 ps
earlier than estimated. The top's tree stage estimates its clock wires with
M5's values rather than those of the trunk layer M6, because the branches
reach their sinks on M2 and M3 through via stacks: against T29's extraction,
M6's values left a shift with a deviation of 20.2 ps across the registers
(correlation 0.47) and M5's 14.8 ps (0.76), the best of the values tried
(probe T29c). The top's repair round on the routed database
(``flow/eco.tcl``) therefore delays each partition's clock pin again on the
extracted parasitics, one buffer at a time, until its registers are within
half a delay step of the mean of the top's registers at its tap, and brings
the early port registers within 20 ps of the mean in the same way. It then
repairs setup (without removing buffers, which stops incremental global
routing), slew and hold, and routes the design again.

Because that round routes every net again, its result drifts from the
estimates it repaired on (run T28: +46.4 ps estimated, -28.6 ps extracted).
A touch-up round (``flow/touchup.tcl``, ``make touchup``) can follow it. It
reads the round's extracted parasitics, sizes up any clock leaf driver whose
pins exceed 57 ps of slew at TT, repairs data slew, setup to a 10 ps margin
and hold on those parasitics, takes up the wires of the nets that it changed,
routes them globally and saves the database. ``flow/touchup_route.tcl`` then
routes it in detail in a session of its own. An attempt that stops on a pin
without an access point (DRT-1231) lists the nets of every cell within 2 um of
that pin and exits; the next attempt, again a session of its own, takes up
their wires first, and a fifth is not made. A route that failed in one session
and was started again in it began from 13,169 violations, as on an empty
design (run T29). The top's final stage starts from this round (run T30t:
setup +0.7 ps and hold +2.9 ps at signoff, where T30 without it missed hold by
9.5 ps at FF); the partition's starts from the repair round.

The partition's insertion delay is 493.9 ps at SS and 303.8 ps at FF in the
views of run P6. The builder's branches below the taps reach the top's
registers 135 to 290 ps after the tap at SS, so each tap's register branch
carries a chain of 18 to 25 BUFx12f (run T23), which shrinks with the
partition's insertion delay. The top's branch speeds up from SS to FF by a
larger fraction than the partition's tree, so a partition and the top's
registers at its tap cannot meet at both corners at once: the chain is centred
between them, and the two offsets differ by about 15 to 25 ps on P6's
views and 21 to 28.5 ps on P7's (run T24), where the stage stops. The chain
is therefore built from SLVT BUFx12f, which speed up from SS to FF by about
the partition tree's factor, and the offsets of T24's database then lie
within 12.9 ps at both corners (probe T24s). Three registers
of the router's head (``router.head_data``), reached through a gated net that
runs along the strip, stay about 350 ps after the mean.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

A flow script builds a run-time copy of the kit's settings outside the
repository and applies three rules.

* Every fifth M6 and M7 track is left out, so no wire is ever drawn on it.
* Every cell master with five or more signal pins gets one empty site of
  placement padding on each side, before every legalization.
* Clock nets above the leaf level are routed on M5 and M6 in the partition and
  on M6 and M7 at the top.

A project script reads each routed database and reports each rule with its
violation count.

Timing budget
-------------

At SS the usable cycle is 1000 ps less 30 ps of uncertainty, the flop's setup
and the 5% derate on the path. The bank read is 218 ps from clock to output
(240 ps with the 10% derate of a typical-only view) plus the bank mux, so it
ends in a register at L4. The filter loop is the read data through a 64-bit
AND-OR bit select, the seen and room tests and the forwarding mux into the
decision register, and it is budgeted in LVT and SLVT from the start.

Port budgets
~~~~~~~~~~~~

The partition's port delays are the top's plus the top's wire and buffer
allowance, because its lookup and result pins sit straight above the top pins.

============================= ================ =================== ====================
Port group                    Top budget       Top allowance       Partition budget
============================= ================ =================== ====================
``lookup_*`` in               400 ps           30 ps               430 ps
``lookup_ready`` out          400 ps           30 ps               430 ps
``result_*`` out              450 ps           30 ps               480 ps
``candidate_*`` out           register in top  north strip wire    500 ps
``update_*`` in               register in top  north strip wire    500 ps
``stat_*``, ``clear_done``    register in top  north strip wire    500 ps
============================= ================ =================== ====================

Power
-----

IR drop is shared as 0.5% in the partition and 2.5% at the top. Macro power
for IR is 5 mW per 256 x 128, 3 mW per 256 x 64 and 128 x 64, and 2 mW per
64 x 64, so a partition draws 43 mW in its macros alone. The partition has M1
and M2 rails, M5 straps and M6 bundles of minimum-width wires on free tracks as
its supply pins. The top adds M7 bundles and wide M8 and M9 straps, fed at
bumps on a 40 um grid for each rail.

In the partition a VDD and VSS strap pair stands every 2.7 um, so no row runs
more than 2.7 um past a strap at the aisles' sides, and every rail has a via
stack at each strap of its net that crosses it, the south band's top rail under
the memories' keep-out included. With straps every 5.4 um the port buffers and
memory clock buffers at the aisles' north corners dropped 4.5 mV on the thin
rails, and the south band's top rail, fed only from the aisles, 3.9 mV under the
middle memories (run P5).

At the top, pdngen keeps its M5 straps out of the macros' halo, so in the
10 um channels between the filter macros the strap pairs at the 5.4 um pitch
can lose one strap each: in the channel west of
``filter.generation_block[1].macro_block[2]`` VDD survived at the west end of
the channel's 5.7 um rows and VSS at the east end, and the memories' clock leaf
buffer at the west end dropped 17.9 mV on VSS (run T29, probe T29i). The grid
stage gives each strap in a filter channel that has no partner of the other
net a partner 0.192 um away on the rows' side, with the other net's via stack
copied from its strap in the same channel, and the tree stage moves each clock
buffer in a channel whose edge stands more than a micron from the nearest
strap of either net to beside the nearest pair.
