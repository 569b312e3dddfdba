Verification
============

The design is verified at the top level by one self-checking testbench,
``connection_table_tb`` in ``tb/connection_table_tb.sv``, against a reference
model written from the specification, ``model/connection_model.sv``. The same
bench tests the partition where it stands (instance ``dut.pipe0``). It drives
every port of ``connection_table``, predicts every result, learn beat, counter
and register read, and stops at the first difference with a ``BENCH FAIL``
line. A run that agrees to the end prints ``BENCH PASS``.

Running the bench
-----------------

The sign-off tool builds the bench with Verilator and runs it once for each
entry of ``plusargs`` in ``design.json``, with ``+period_ns=1`` added::

    signoff run signoff/connection_table.toml --only design,bench

Each run is selected with ``+test=NAME``. ``+seed=N`` changes the random
stimulus and the phase of ``apb_clk`` (default 1). ``+trace`` prints every miss,
learn record, insert and lost slot, the readings as they are dropped, and the
filter decisions of the reading chosen with ``+trace_pointer``,
``+trace_beat`` and ``+trace_delay`` (see below). It is the quickest way to
follow a failure. The core clock runs at ``+period_ns`` and ``apb_clk`` at
10 ns with an offset, so the two clocks never share an edge. Every run has a
watchdog of 400 us of simulated time.

Reference model
---------------

The model is a SystemVerilog package. It computes both CRCs bit-serially, key
bit 295 first, and cuts the way indices, digest and filter positions from them.
A table per pipe holds the buckets and version words, applies inserts and
deletes, and decides hit, version and hint exactly as the specification's
lookup section gives them. The filter model holds the four holding registers,
the round-robin arbiter, both generations with their swap and clear, the
decision timing of grant, read and decision edges, and the learn queue with its
records and beats. The register map and the update word and record layouts are
constants of the package.

The VIPs that the runs use get current and previous versions spread over all
six bits, and random reserved bits in their version words.

Results are checked semantically. A lookup sees every update and version write
whose slot was taken at an earlier edge, and none taken later, whatever the
write buffer holds. The bench learns the slot edges from ``lookupN_ready``,
because the latency from ``insert_ready`` to the slot depends on the credits,
the head register and the write buffer. Only the insert_rate and reset_core
runs hold it to the specification's figure, from an idle router and idle
partitions (see `Insert path`_).

Readings of open timing
~~~~~~~~~~~~~~~~~~~~~~~

A few edges are fixed in the design but not in the specification. The model
runs every admissible reading of them side by side, drops a reading at its
first disagreement with the design, and fails when none is left. A reading
never changes during a run, so the design must be consistent with itself.

========================== ================================================ ==================
Open point                 Readings                                         Settled by
========================== ================================================ ==================
Write buffer fill edge     5 or 6 edges after the update slot               lost slots
Flush slot age             7 to 10 edges after the fill, age restarted or   lost slots
                           kept when a second update merges
First arbiter grant        after pipe 0, 1, 2 or 3                          learn record order
Room freed by a record     1 edge before to 3 edges after beat 0, 1 or 2    learn records near
leaving the queue          is taken                                         a full queue
Landing of an INTERVAL     every core edge from the write's setup phase to  learn records
write                      its completion                                   across swaps, then
                                                                            one pinned swap
========================== ================================================ ==================

The interval run narrows the landing of its ``INTERVAL`` writes to one edge
(see the interval run below). From then on, every ``INTERVAL`` write lands
that many core edges after its setup edge, because both clocks have fixed
periods and an access started on an ``apb_clk`` edge always crosses the same
way. A design whose latency varies would fail there.

A change of the learn enable is only written while no candidate is in flight,
and the lookup enable is written while no update is pending, so the landing
edge of a ``CONTROL`` write never matters. The slot of a version write is the
lost slot of each pipe during the write, and the four pipes must take it
within 2 edges of each other.

Learn port
~~~~~~~~~~

In every run the bench checks each cycle in which ``learn_valid`` is high. The
beat number must be the next one of the record, and bits 125 to 68 of beat 2
must be 0. A beat that was not taken must be offered again in the next cycle
with the same data, until it is taken or ``rst_n`` falls. A taken record is
compared with the model's next record in admission order.

The bench sets ``learn_ready`` at the falling edge of ``clk``. In the
learn_stall run it is decided there from the beat on the port, so that ready
can fall in exactly the first cycle of a beat.

Insert path
~~~~~~~~~~~

The insert_rate run measures each insert rate of the specification under the
conditions that it states: no lookup is offered, no version write is issued,
and ``insert_valid`` is high in every cycle with the next word of the stream.
The lookup enable is 1, so that every lost slot can be seen on
``lookupN_ready``. Each stream is fed for 200 cycles and then counted over a
window of 1,000 cycles, and the count must lie within the specification's
allowance of the rate times the window. A bound (the blocked stream) is only
checked from above. A rate that misses is printed as a ``MISS`` line, the run
goes on so that every figure is printed, and it ends in ``BENCH FAIL``.

Every stream is checked for lost and duplicated updates in three ways. Each
pipe must lose exactly one slot for each insert or delete accepted for it and
none for a malformed one, the model must place every update in one of those
slots, and after the stream every distinct update, and the last update of each
merged entry, is looked up and must hit. ``UPDATE_COUNT`` and
``MALFORMED_COUNT`` are read after each stream.

The stage that serves pipe ``p`` is ``j = 5 - p``. From an idle router and idle
partitions, with the first insert accepted at edge ``n``, the bench expects:

=========================================================== =================
Event                                                       Edge
=========================================================== =================
Slot of the first insert to pipe ``p``                      ``n+3+j``
Five inserts to ``p`` and three to ``q``: the first six     ``n`` to ``n+5``
accepted
The seventh accepted                                        ``n+5+2j``
Slot of the sixth, the first for pipe ``q``                 ``n+7+2j+j(q)``
=========================================================== =================

The bench sees only the ports, so the position of an insert in the stages is
inferred from these edges. The reset_core run resets the core 12 edges after
the first of twelve inserts to the pipes in turn, which by the same timing
leaves three inserts in stages 1 to 3, one in the router, four in the intakes
and three credits in flight, and it fails unless the four pipes took their
first slots of the burst at ``n+8``.

The figures below are from ``signoff run signoff/connection_table.toml --only
design,bench`` on the RTL of commit aaf3397, where every edge of the table
above was met on every pipe.

========================= ============== =========== =========== =========== ===========
Stream                    Specified      Pipe 0      Pipe 1      Pipe 2      Pipe 3
========================= ============== =========== =========== =========== ===========
distinct, one pipe        1/7            0.142       0.143       0.143       0.143
merged, one pipe          4/13 to 4/7    0.307       0.364       0.444       0.572
malformed, one pipe       4/13 to 4/7    0.307       0.364       0.444       0.572
========================= ============== =========== =========== =========== ===========

======================================== ================ ==========
Stream                                   Specified        Measured
======================================== ================ ==========
distinct, four pipes in turn             4/7 (0.571)      0.571
merged, four pipes in turn               1                1.000
malformed, four pipes in turn            1                1.000
pipe 0 distinct and pipe 3 merged        at most 2/7      0.285
======================================== ================ ==========

Runs
----

================ ====== ===================================================================== ============
Run              Cycles What it covers                                                        Cases
================ ====== ===================================================================== ============
workload         7,100  All four pipes offer a lookup every cycle. Misses are learned, the    R2, R3
                        bench drains the beats (85% ready) and inserts each flow where its
                        hint points, or in a random way and entry half of the time, so that
                        every way is written. A steady phase of 1,000 cycles without updates
                        gives
                        ``FIGURE lookup_rate``. Deletes and a version write under traffic
                        follow, then every counter and ``STATUS`` are read. Prints
                        ``FIGURE lookup_latency_cycles`` and ``FIGURE cycles``.
updates          5,500  An update against lookups of its own bucket every cycle (2 lost       R2
                        slots, update and flush). Lookups of the updated bucket at distance
                        1 to 10 with the bank idle (1 slot) and with another bucket of the
                        same bank keeping it busy (2 slots). Two updates of one bucket, on
                        two entries and on one entry. An update of another bucket while the
                        buffer is full (4 slots). Seven malformed updates on one pipe, more
                        than its credits, then an insert that must still land. Deletes,
                        routing by the pipe field. Every entry of a bucket in each bank of
                        every way and pipe, written with digests and versions of both
                        polarities and read back. A burst to one pipe. Inserts to pipe 2
                        just after pipe 1 used up its credits, which must be taken on
                        consecutive edges.
filter           11,400 A flow repeated on the next cycle and two cycles later. Candidates    R1, R9
                        sharing filter words back to back, decided on each other's bits, and
                        a flow whose three bits were set by two others. Words shared across
                        pipes through the pipe fold, and flows on pipes 1 to 3 aimed at the
                        bits of a pipe 0 flow (seen). One key on three pipes. Every pipe
                        missing every cycle (overwrites). A full queue (64 admitted, 6
                        dropped, admitted after draining), with candidates 1 and 2 cycles
                        after a dropped one on its positions. Learn enable off.
interval         9,000  ``INTERVAL`` reset value and its floor of 256. The minimum interval   R1, R8
                        with a stream of admissions and repeats at 4, 40, 280 and 600 cycles
                        across 12 swaps, a rewrite while counting, and the current
                        generation in ``STATUS``. Once the swap edge is known: candidates 1
                        and 2 cycles after an admission that followed a swap, which share
                        its word and the words of a flow admitted before the swap, and a
                        word that a swap cleared, shared and then aliased. The swap edge is
                        then pinned: a flow is admitted two swaps before its generation is
                        cleared, and one flow a cycle on its bits runs across the clear, so
                        that the first of them read after it is learned. A chain of
                        ``INTERVAL`` writes, each set up 300 edges after the one before,
                        lands 2 and 1 edges before a swap, on it and 1 edge after it, with
                        the generation in ``STATUS`` read after each.
hint             8,200  On every pipe: another VIP's live entry with another digest is not    R3
                        named. A dead digest match is named before a free entry, lowest way
                        first. Hit select by way, then entry. The first free entry by way,
                        then entry, at each of the 16 places, with the buckets filled one
                        entry at a time. Full buckets give hint 0. A deleted entry is named.
registers        36,200 Accesses during the clear, every reset value, read-write registers,   R5
                        ignored address bits, ``PSLVERR`` on unmapped addresses and on writes
                        of read-only registers. Pairs of accesses back to back, the second
                        set up on the edge that completes the first, so that it waits for
                        the first acknowledge to fall. Every counter and its clear, a clear
                        under traffic, two version writes against lookups on every pipe (one
                        slot each) that swap versions 2A and 15 between current and
                        previous, ``VERSION_WRITE`` without bit 0. Version words at
                        addresses FF, 00, A5 and 5A, each written with every field 0xFFC0
                        and then 0x003F, and every VIP of the word looked up on every pipe
                        (see `Version words`_). One entry in every bucket of every way on
                        every pipe, read back as hits before a core reset and as misses
                        after its clear (see `Clear`_). Core registers after a core reset.
reset_core       27,400 ``test_mode`` held high through part of the power-on reset.           R5, R6, R7,
                        ``rst_n`` in mid-traffic after beat 0, 1 and 2 of a record and with   W1
                        beats flowing, each asserted 10 ps before a clock edge with every
                        transfer offered. Lookups and an insert offered through the reset and
                        the clear, an APB access in the first cycle after. A reset with
                        inserts in the transport stages, in the router and in the intakes
                        and credits on their way back, and an insert offered on the reset
                        edge: none of the twelve accepted before it may hit afterwards, the
                        four offered on and after it must land, and the blocking of the
                        head register must show four credits again on every pipe. Three
                        resets of 40 ns from idle.
reset_apb        12,000 ``apb_rst_n`` alone in mid-traffic, an access in the first cycle      R4
                        after, writes cut at each cycle of their access (a write in flight
                        still lands), and both resets together at 40 ns and 20 ns from
                        random points of traffic.
reset_crossing   63,700 ``rst_n`` of 40 ns asserted at each core cycle of an APB read and of  R4
                        an APB write of a core register. A read ends with ``PSLVERR`` and
                        zero data or with OKAY and the held value, a write never lands after
                        the reset, and no access hangs.
learn_stall      2,900  ``learn_ready`` low for 1 to 3 cycles from the first cycle in which
                        a beat is offered, at beats 0, 1 and 2 and in combinations of them,
                        on 22 records queued back to back, on 22 records that each enter an
                        empty queue with ready high until a beat is offered, and on records
                        admitted every cycle while beats are held. The run fails unless
                        every beat position was held for 1, 2 and 3 cycles. Random ready
                        with admissions every cycle.
learn_full       5,900  The queue filled with ``learn_ready`` low (64 admitted, 8 dropped)
                        and held full for about 2,500 cycles, in which queued flows are
                        found seen and dropped flows are dropped again. ``STATUS`` and every
                        counter are read, and beat 0 of the first record must still be
                        offered. Once ready is released, the 192 beats must leave at one
                        beat per cycle, and so must the beats of records admitted back to
                        back while all four pipes miss every cycle with ready high. Dropped
                        flows are learned after the drain. Prints
                        ``FIGURE learn_beat_rate``.
insert_rate      28,500 The insert rates of the specification: inserts for distinct           W4
                        buckets, merged into one bucket and malformed, to each pipe alone
                        and over the four pipes in turn, with every update read back. The
                        blocking of the head register on every pipe (five inserts to one
                        pipe, then three to the next), and a stream of distinct inserts to
                        pipe 0 and merged ones to pipe 3 in turn, which must not exceed
                        2/7. Prints ``FIGURE insert_rate_CASE`` for each of the 16 streams.
================ ====== ===================================================================== ============

The twelve runs take about 5 s together on the RTL, after a build of about
30 s. Cases R10 to R15 of the
design review concern the floorplan, power grid, timing and placement, and are
covered by the flow's runs, not by this bench.

Version words
~~~~~~~~~~~~~

Every pipe holds its own copy of each version word, so the registers run reads
every version bit back on every pipe, as 1 and as 0. Two flows are inserted on
every pipe, one with an entry of version 3F and one with an entry of version
00. Each word is written twice, with every 16-bit field set to 0xFFC0 (current
00, previous 3F, reserved bits 1) and then to 0x003F (current 3F, previous 00,
reserved bits 0). After each write, every VIP of the word is looked up on every
pipe with both flows and with a new flow:

======== ========================= ========================= ====================
Field    Flow of version 3F        Flow of version 00        New flow
======== ========================= ========================= ====================
0xFFC0   hit 3F (previous)         hit 00 (current)          miss, version 00
0x003F   hit 3F (current)          hit 00 (previous)         miss, version 3F
======== ========================= ========================= ====================

A previous-version bit that is wrong turns a hit into a miss, and a wrong
current-version bit changes the version of the miss. The addresses FF, 00, A5
and 5A set and clear every address bit. The run fails unless all 48 results of
each write were checked. The reserved bits 15 to 12 of each field are written
as 1 and as 0 but cannot be observed, because a lookup reads only bits 11 to 0
of its VIP's field.

Clear
~~~~~

The registers run writes one entry of version 00 into every bucket of every
way on every pipe (8,192 inserts), using 512 flows whose four way indices are
all equal to the bucket number, and looks every flow up on every pipe. Version
00 is the previous version of VIPs 0 to 3 before the reset and their current
version after it, so an entry that the clear left behind would still hit.
After a core reset and its clear, every one of these lookups must miss, and so
must lookups of every VIP in the version words written before the reset. A
clear that skips one address of the bank macros fails this check.

Ordering cases
~~~~~~~~~~~~~~

Every row of the interface's table of meeting requests is exercised by a run:

============================================ =====================================
Case                                         Run
============================================ =====================================
Lookup and update of one bucket              updates, workload
Two updates of one bucket                    updates
Update of another bucket, buffer full        updates
Update and lookup offered in one cycle       updates, workload
Version write against lookups                registers
APB access while ``CORE_STATE`` is 0         registers, reset_core, reset_crossing
Insert during core reset or clear            reset_core
Flow repeated on the next cycles             filter
One flow on two pipes                        filter
Two candidates sharing a filter word         filter
Generation swap against an admission         interval
``INTERVAL`` write on the expiry edge        interval
Counter write and event in one cycle         registers (bounds only)
Queue full                                   filter, learn_full
Core reset during a learn record             reset_core
Malformed update                             updates
============================================ =====================================

Limits
------

The bench cannot see the landing edge of a counter write, so a counter write
against an event is checked only as far as the landing window allows. Only
``INTERVAL`` writes are aimed at one core edge, from the landing found in the
interval run. Counter saturation at 0xFFFFFFFF needs 2^32 events and is not
run. The bench writes ``INTERVAL`` only with values within 17 bits, and
``CONTROL`` and ``VERSION_ADDRESS`` only in their listed bits, so the upper bits
of ``INTERVAL`` and writes to unlisted bits are not tested. A seen candidate
while the queue is full is counted as filtered, and a candidate overwritten
while learning is disabled is counted as overwritten, which are the bench's
reading of the register table.

The specification gives no rate for the learn port. The learn_full run
requires one beat per cycle across record boundaries while records are queued
and ``learn_ready`` is high, and it requires ``learn_valid`` with a record
queued while ``learn_ready`` is low, as the valid and ready rule is usually
read.

Coverage
--------

The sign-off tool measures line and branch coverage of the RTL over all runs
of each level, with every instance of a module counted as one::

    signoff run signoff/connection_table.toml --only design,bench,coverage
    signoff run signoff/lookup_pipe.toml --only design,bench,coverage

Each level must reach 90% of its lines and of its branches. The partition is
measured through its four instances in the top, in the nine runs of
``designs/lookup_pipe.json``. The top's figures below are from the twelve runs
on the RTL and bench of commit aee4221, and the partition's from its nine runs
on the RTL of commit aaf3397.

==================== ==================== ==================== =====================================
Level                Lines                Branches             Not reached
==================== ==================== ==================== =====================================
``connection_table`` 506 of 508 (99.6%)   209 of 210 (99.5%)   saturation of ``table_counter``
``lookup_pipe``      130 of 130 (100%)    49 of 49 (100%)
==================== ==================== ==================== =====================================

The back-to-back pairs of the registers run reach the APB side's wait for an
acknowledge, and the ``test_mode`` phase of the reset_core run reaches the
bypass of the reset synchronizers. Every line that is still missed is listed
in ``coverage/uncovered.txt`` of the run's output folder.

Mutation check
--------------

``signoff run signoff/connection_table.toml --only mutants`` catches 26 of the
30 drawn mutants (86.7%) and 19 of the 20 in control logic (95%) with the
twelve runs on the RTL and bench of commit aee4221, as it did before the
version word and clear checks were added at commits 901ede6 and aee4221. An
``INTERVAL`` write that lands on the edge before expiry and still swaps on the
next edge is caught by the interval run, which aims a write at that edge. An
``insert_ready`` that falls for a cycle after the router sent the last insert
that a pipe had credit for is caught by the updates run. Two mutants outside
the draw fail the registers run: bit 7 of one pipe's copy of the version
address stuck at 0, and a clear that writes bank address C2 in place of C3.

Each survivor below was put into a copy of the RTL, and all twelve runs
passed on every copy (the clear address with bit 2 inverted in all four
partitions at once). The survivors, and the reason that no test at the ports
catches them:

======================================= ==========================================================
Mutant                                  Why it survives
======================================= ==========================================================
Bit 15 of one pipe's copy of the        Bits 15 to 12 of each field are reserved. The version
version word stuck at 0                 macro stores them, but a lookup reads only bits 11 to 0 of
                                        its VIP's field, so no port shows them. The registers run
                                        writes them as 1 and as 0 on every pipe.
Saturation bit of a counter stuck at 0  The counter must first reach 0xFFFFFFFF, which takes 2^32
                                        events, and the bench sees only the ports, so it cannot
                                        load a counter.
Write clock of a learn queue macro      The write lands on the falling edge before, with the same
inverted                                address and data. The queue never reads the word that it
                                        writes on the same edge, because the head equals the tail
                                        only when the queue is empty and its read is disabled.
                                        Only timing with delays could show it.
Bit 2 of a partition's clear address    The changed count visits the addresses in another order
inverted                                within each group of eight, still all 256, and reaches 255
                                        on the 256th cycle, so the clear takes as long and leaves
                                        the same tables. The clear check of the registers run
                                        passes on it.
Capture condition of the register       The address is then taken on every other edge, and on the
address inverted                        capture edge it keeps the value of the edge before. The APB
                                        side loads the held address with the request, two
                                        synchronizer edges earlier, so both values are the same.
======================================= ==========================================================

At the partition, ``signoff run signoff/lookup_pipe.toml --only mutants``
catches all 30 drawn mutants and 19 of the 20 in control logic. Among them is
a lost free flag of way 1, entry 0, which the hint run catches because it makes
every one of the 16 places the first free entry once. The survivor drops the reset of the hit flag at
L7, which copies the flag at L6. That flag is reset, so the copy is zero from
the second edge of a reset on, and the partition's reset lasts at least 40
cycles.
