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
because the specification fixes which kind of slot may be taken (flush,
version write, update) but not the latency from ``insert_ready`` to the slot.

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
write                      its completion                                   across swaps
========================== ================================================ ==================

A change of the learn enable is only written while no candidate is in flight,
and the lookup enable is written while no update is pending, so the landing
edge of a ``CONTROL`` write never matters. The slot of a version write is the
lost slot of each pipe during the write, and the four pipes must take it
within 2 edges of each other.

Runs
----

================ ====== ===================================================================== ============
Run              Cycles What it covers                                                        Cases
================ ====== ===================================================================== ============
workload         7,200  All four pipes offer a lookup every cycle. Misses are learned, the   R2, R3
                        bench drains the beats (85% ready) and inserts each flow where its
                        hint points, or in a random way and entry half of the time, so that
                        every way is written. A steady phase of 1,000 cycles without updates
                        gives
                        ``FIGURE lookup_rate``. Deletes and a version write under traffic
                        follow, then every counter and ``STATUS`` are read. Prints
                        ``FIGURE lookup_latency_cycles`` and ``FIGURE cycles``.
updates          5,200  An update against lookups of its own bucket every cycle (2 lost      R2
                        slots, update and flush). Lookups of the updated bucket at distance
                        1 to 10 with the bank idle (1 slot) and with another bucket of the
                        same bank keeping it busy (2 slots). Two updates of one bucket, on
                        two entries and on one entry. An update of another bucket while the
                        buffer is full (4 slots). Seven malformed updates on one pipe, more
                        than its credits, then an insert that must still land. Deletes,
                        routing by the pipe field. Every entry of a bucket in each bank of
                        every way and pipe, written with digests and versions of both
                        polarities and read back. A burst to one pipe.
filter           11,400 A flow repeated on the next cycle and two cycles later. Candidates   R1, R9
                        sharing filter words back to back, decided on each other's bits, and
                        a flow whose three bits were set by two others. Words shared across
                        pipes through the pipe fold, and flows on pipes 1 to 3 aimed at the
                        bits of a pipe 0 flow (seen). One key on three pipes. Every pipe
                        missing every cycle (overwrites). A full queue (64 admitted, 6
                        dropped, admitted after draining), with candidates 1 and 2 cycles
                        after a dropped one on its positions. Learn enable off.
interval         6,900  ``INTERVAL`` reset value and its floor of 256. The minimum interval  R1, R8
                        with a stream of admissions and repeats at 4, 40, 280 and 600 cycles
                        across 12 swaps, a rewrite while counting, and the current
                        generation in ``STATUS``. Once the swap edge is known: candidates 1
                        and 2 cycles after an admission that followed a swap, which share
                        its word and the words of a flow admitted before the swap, and a
                        word that a swap cleared, shared and then aliased.
hint             4,500  On every pipe: another VIP's live entry with another digest is not   R3
                        named. A dead digest match is named before a free entry, lowest way
                        first. Hit select by way, then entry. First free entry by way, then
                        entry. Full buckets give hint 0. A deleted entry is named.
registers        16,000 Accesses during the clear, every reset value, read-write registers,  R5
                        ignored address bits, ``PSLVERR`` on unmapped addresses and on writes
                        of read-only registers, every counter and its clear, a clear under
                        traffic, two version writes against lookups on every pipe (one slot
                        each) that swap versions 2A and 15 between current and previous,
                        ``VERSION_WRITE`` without bit 0, core registers after a core reset.
reset_core       23,100 ``rst_n`` in mid-traffic after beat 0, 1 and 2 of a record and with  R5, R6, R7
                        beats flowing, each asserted 10 ps before a clock edge with every
                        transfer offered. Lookups and an insert offered through the reset and
                        the clear, an APB access in the first cycle after. Three resets of
                        40 ns from idle.
reset_apb        12,000 ``apb_rst_n`` alone in mid-traffic, an access in the first cycle     R4
                        after, pending writes abandoned at each cycle of their access (the
                        write still lands), and both resets together at 40 ns and 20 ns from
                        random points of traffic.
reset_crossing   63,700 ``rst_n`` of 40 ns asserted at each core cycle of an APB read and of R4
                        an APB write of a core register. A read ends with ``PSLVERR`` and
                        zero data or with OKAY and the held value, a write never lands after
                        the reset, and no access hangs.
================ ====== ===================================================================== ============

The nine runs take about 8 s together on the RTL. Cases R10 to R15 of the
design review concern the floorplan, power grid, timing and placement, and are
covered by the flow's runs, not by this bench.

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
``INTERVAL`` write on the expiry edge        interval (as one of the landing readings)
Counter write and event in one cycle         registers (bounds only)
Queue full                                   filter
Core reset during a learn record             reset_core
Malformed update                             updates
============================================ =====================================

Limits
------

The bench cannot aim an APB write at one core edge, so a counter write against
an event and an ``INTERVAL`` write on the expiry edge are checked only as far
as the landing window allows. Counter saturation at 0xFFFFFFFF needs 2^32 events
and is not run. The width of ``INTERVAL`` and the reserved bits of ``CONTROL``
and ``VERSION_ADDRESS`` are not specified, so only values within 17 bits and
the defined bits are written. A seen candidate while the queue is full is
counted as filtered, and a candidate overwritten while learning is disabled is
counted as overwritten, which are the bench's reading of the register table.

Mutation check
--------------

``signoff run signoff/connection_table.toml --only mutants`` catches 26 of the
30 drawn mutants and 19 of the 20 in control logic on the current RTL. The
survivors are a counter's saturation bit (2^32 events), an inverted write clock
of one learn queue macro (the write lands half a cycle later with the same data),
an inverted bit of the clear address (the clear still covers every address), an
``INTERVAL`` write that lands on the edge before expiry, and the core's capture
condition of a register address (the held address does not change while it is
captured).
