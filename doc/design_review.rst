Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers it.
A covering test named here is a run of the testbench (``+test=NAME``) or a
record in ``runs/``. Where it says "not run yet", the test is planned and its
result is still open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A filter write lands on the edge at which the next candidate reads the
       same word for another bit. The read gives X, and a seen flow can be
       learned twice (about 2.3% of back-to-back admissions).
     - serious
     - Decision registered, writes issued a cycle later. Per macro, the word
       address is compared with the two admissions before, and the newest
       corrected word is forwarded with its bit set.
     - ``+test=filter``
   * - R2
     - An update held ``lookup_ready`` low for two cycles. With one update in
       ten cycles a pipe served 8 lookups instead of 9.
     - serious
     - One slot. The merged word waits in a one-entry write buffer, is written
       when its bank is idle and is forwarded to lookups of that bucket. A
       flush slot is taken only after 8 busy cycles.
     - ``+test=updates``
   * - R3
     - The hint judged every entry against the lookup's VIP, but an entry
       stores no VIP, so another VIP's live entry was reported free.
     - serious
     - The hint is the lookup's own dead digest match, else the first invalid
       entry, else none.
     - ``+test=hint``
   * - R4
     - A core reset during an APB read cleared the acknowledge and read data
       after the first synchronizer stage had taken them, so the read returned
       zero with OKAY. A waiting access hung during reset.
     - serious
     - The core's readiness crosses into ``apb_clk`` and overrides the
       acknowledge. Holding registers have no reset. ``rst_n`` at least 40 ns,
       ``apb_rst_n`` at least 20 ns, every core access done within 14 cycles.
     - ``+test=resets``
   * - R5
     - After a core reset, lookups were served at once with every version 0
       until software rewrote the table, and such flows were learned at
       version 0.
     - serious
     - Lookup enable bit, reset to 0. Ready stays low until the clear is done
       and software sets it.
     - ``+test=resets``
   * - R6
     - A core reset between beats of a learn record left the control plane one
       beat out of step for every later record.
     - serious
     - Every beat carries its number, and a receiver drops a cut record.
     - ``+test=resets``
   * - R7
     - ASAP7 scan flops have no reset pin, the stock flow bars scan flops and
       clock gates, and a registered ready could accept a transfer on the edge
       at which reset asserts.
     - minor
     - Synchronous resets, asynchronous ones only in the reset synchronizers,
       bypassed by ``test_mode``. Ready gated by the synchronized reset. Clock
       gates behind the wrapper with the test enable on ``scan_enable``.
     - ``+test=resets``. Scan shift and four-state simulations not run yet.
   * - R8
     - A generation interval of 1 swapped and cleared a generation inside the
       filter loop, so a flow admitted two cycles earlier was admitted again.
     - minor
     - Interval at least 256 cycles, restarted by every write.
     - ``+test=interval``
   * - R9
     - One flow seen on pipe 0 was suppressed on pipe 2, whose own table lacks
       it, for one to two intervals.
     - minor
     - Pipe number folded into each filter word address.
     - ``+test=filter``
   * - R10
     - With the arbiter in the east column, one cut of the north strip carried
       about 1,500 wires, 86% of the usable tracks.
     - serious
     - Arbiter and filter in the middle of the strip, widest cut about 1,150
       wires, strip about 75 um, to be confirmed from the congestion map.
     - Run T3: the widest cut (x = 308.9 um, between the filter macros)
       carries 1,497 wires, 36.7% of the free tracks (M2 17.4%, M4 46.6%, M6
       57.1%), with no overflow. That is more wires than the 1,150 planned.
       After the tree, runs T7 and T10 routed globally with 22,947 and 18,701
       overflows after three rounds, almost all horizontal where the 33.6 um
       filter macros halve the strip's height. The strip is 95 um from run
       T12 on: its tree leaves 2,747 overflows after three rounds, and at
       placement (T14) the widest cut holds 1,384 wires, 26.8% of the free
       tracks. After the top's own tree (T16) a hundred rounds left 1,066
       overflows, on M6 and M7 only, and the congestion report places them in
       the 1.8 um rows below the partitions, not in the strip.
   * - R11
     - The filter loop came to 900 to 940 ps at SS with the writes inside it.
     - serious
     - Writes taken out of the loop (R1). Loop budgeted in LVT and SLVT with
       the macros around the decision logic.
     - Run T3 placed the top. The loop is not among its failing paths (the
       queue counter and the router reset are), and the loop's own slack is
       not reported apart yet.
   * - R12
     - A wide M6 or M7 wire needs 0.072 um spacing, so no power strap fits
       between reserved tracks.
     - serious
     - Minimum-width bundles on free M6 and M7 tracks. IR split 0.5% in the
       partition and 2.5% at the top.
     - Runs P3 and P4: the rules report finds no shape on a reserved track.
       Signoff's drop in the partition is 0.278% on VDD and 0.248% on VSS in
       P6, within the 0.5% share, after the straps went to a 2.7 um pitch and
       every rail was joined to its straps (0.644% and 0.580% in P5, 0.504%
       and 0.750% in P4). The top is not routed yet.
   * - R13
     - Partitions on a 0.32 um grid at a 160 um pitch put the M5 pins of pipes
       1 and 2 off the top's tracks.
     - serious
     - Partition origins at multiples of 0.144 um in x and 0.96 um in y.
     - ``make check_floorplan`` in CI checks the origin grid of the
       partitions. Top routing is not run yet.
   * - R14
     - Hold buffers on about 1,180 macro inputs per partition could add up to
       5,900 cells after synthesis.
     - minor
     - Count judged as placed. Macro clocks scheduled about 50 ps early. Only
       4 ways give 47 macros.
     - Run P3: the macros were clocked 33 ps ahead of the registers' mean at
       global route, hold repair after the tree took 3,751 cells, and signoff's
       hold at FF is +1.7 ps with 30,681 placed cells. Run P4 repairs hold
       where setup allows first; its hold at FF is -8.9 ps on six scan hops
       between clock branches, none at a macro. Run P5 repairs hold again on
       the extracted routed database: -1.3 ps at FF on one scan hop, none at
       a macro, with 31,034 placed cells.
   * - R15
     - The version macro, turned to fit the south band, has its M4 supply
       stripes parallel to M5, so no strap crosses them.
     - minor
     - Superseded by S3: the macro stands upright.
     - Run P3: ``signoff`` macros (11 of 11) and grid (7 of 7) pass.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Only ``rst_n`` is pulsed. The APB sees the core ready about 20 ns after
       release, but the clear runs for 256 ns, so a version write at 60 ns is
       zeroed by the clear, and an insert at 60 ns reads pre-reset entries and
       can write them back after the clear.
     - serious
     - The clear counts as core reset. ``core_ready`` stays low and
       ``insert_ready`` stays low until every partition has finished.
     - ``+test=registers`` (access during the clear). Signoff's bench
       passed on runs T19, T20 and P6.
   * - S2
     - The core-reset flag was asserted directly by ``rst_n`` inside live APB
       logic, so ``PREADY`` could be sampled as 1 with ``PSLVERR`` 0 for a
       dropped write, and a flop could go metastable.
     - serious
     - The flag passes two more ``apb_clk`` flops, which no reset clears,
       before any APB logic uses it. The request still drops within the 40 ns
       minimum reset.
     - ``+test=resets``. A zero-delay simulation cannot show the metastable
       case, so the structure is held by the ``signoff`` crossings check,
       which passed on runs T19, T20 and P6.
   * - S3
     - The version macro was turned by 90 degrees, which puts its gates across
       the single gate direction of the process.
     - serious
     - Only R0, MX, MY and R180 orientations. The version macro stands upright
       at the south end of a logic aisle.
     - ``make check_floorplan`` fails on a macro turned by 90 degrees (seen
       once on a copy of the placed partition). Signoff's macros check passed
       on run T19.

Third review
------------

The rework of the top floorplan and the learn port's output stage were
reviewed in the same way, by working concrete cases through the
specification, the RTL and the flow scripts. The rework puts the filter macros
against the north edge of a 77 um strip, the clock, reset and test pins over
the filter's logic gap and the learn queue's macros in the east column, splits
the nets that would cross a partition and counts the crossings that remain.
The output stage is the two-entry buffer behind ``read_pointer``. Figures come
from the run records and from the databases of runs P5 and T17, and T17's tree
database was timed again with the flow constraints and placement parasitics
for the rows on the learn port and the queue count. The testbench was run
once on the changed RTL at aaad851, and all 15 of its runs passed. A figure
marked as an estimate adds gate delays at SS, and about 0.76 ps/um of repeated
wire as the strip's scan outputs showed (340 um, 260 ps), to a measured path.
The fixes in the serious and minor rows are proposed here and are not yet in
the specification or the flow. Rows continue the numbering of the second
review.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S4
     - Round-robin grant with the full bits beside their data over their own
       partitions (pipe 0 near x 40 um, pipe 3 near x 500 um). The grant to
       pipe 3 needs pipe 0's bit in the same cycle, so the path runs about
       230 um to the arbiter and 235 um back to clear pipe 3's bit, about
       360 ps of wire ahead of the arbiter, the grant's fan-out to 359 record
       muxes and the clear. It would still close near 650 ps (estimate), but
       every full bit and grant would cross the widest cut twice.
     - none (handled)
     - The full bits, the pointer and the arbiter stay together between the
       macros' pin channels. On T17's tree database the four full bits stand
       at x 262.6 to 267.1 um, y about 225 um, beside ``last_pipe`` at
       267.1 um, with the holding records around them, so the loop is a few
       microns long. The placer keeps them there unaided, and a placement
       region would make that a rule.
     - Run T19 (placement of ``holding.full`` and ``arbiter.last_pipe``).
       The records of T19 and T20 give no figure for it. On T20's final
       database the four full bits stand at x 256.6 to 285.1 um and y 223.6
       to 226.0 um, and ``arbiter.last_pipe`` at x 286.0 to 287.3 um, so the
       loop stays within about 31 um.
   * - S5
     - A plain registered ready in the queue acts one edge late. At edge n
       beat 1 is refused, but the queue still sees the ready of edge n-1 and
       loads beat 2 over it. The receiver gets beat 2 where it expects beat 1,
       which the drop rule (beat 0 out of turn) does not catch, so a record
       without key bits 251 to 126 is passed on.
     - none (handled)
     - Only ``read_pointer`` takes ``learn_ready``, and it moves only on a
       taken beat. The entry just read is freed a cycle later from
       ``read_pointer_delayed``, never while the pointer is on it. With ready
       low in the first cycle of beat 0 nothing moves. At beat 1, beat 2 loads
       into the freed entry 0 and entry 1 keeps beat 1. At beat 2, entry 1
       takes the next record's beat 0 and entry 0 keeps beat 2. Under every
       refused beat ``learn_valid`` and ``learn_data`` stay as they were.
     - ``+test=learn_stall`` (ready low for 1 to 3 cycles from each beat,
       then random), passing at aaad851 with a learn beat rate of 1.0.
       Signoff's bench gives a learn beat rate of 1.0 on run T20.
   * - S6
     - The memories' 50 ps lead holds only on average. In P5's slow view the
       registers are at 439.9 to 540.2 ps (mean 498.6 ps) and the memories at
       419.9 to 496.4 ps, so the latest memory leads the mean by 2.2 ps. At
       FF it is 38.4 ps later than the earliest register (296.9 against
       258.5 ps). A memory gets its lead only from buffer levels above the
       registers' leaves. Shortening the partition's tree, which the top's
       795 ps latency calls for, takes such levels out. ``hoist_clock_pin``
       then stops at the clock pin's net, and ``clock_macros_early`` prints
       the arrival without failing, so hold repair takes the loss on the
       about 1,180 memory inputs per partition (R14).
     - serious
     - Judge each memory against the registers that launch into it, and
       fail the tree stage when one is clocked more than a delay step after
       its target. Hang the memories on a branch of their own with its own
       root delay, so that levels taken out of the register tree never lie
       between a memory's tap and the registers. The view report gives each
       memory's lead.
     - Run P7: ``reports/cts_memories.txt`` and the view reports; every
       memory leads its launching registers' mean by 49.1 to 88.1 ps at SS
       and 26.9 to 54.0 ps at FF in the views, and the tree stage stopped in
       two trials where a memory came 33.4 and 67.1 ps after its target.
       In P6's views, before this tree, the registers were at 441.9 to 537.6 ps (mean 493.9 ps) and the memories
       at 411.1 to 490.8 ps at SS, and 258.8 to 348.8 ps and 250.6 to
       291.1 ps at FF. P6's one hold miss, -0.4 ps at FF, is the ``ce_in`` of
       ``way[2]`` bank 0 from ``index_l3[8]``, a memory clocked after the
       register that launches into it (row X4). Timed again at FF, 356 of
       P6's 1,018 constrained memory inputs have a hold cell on their
       shortest path, 352 of them on the write data from ``buffer_word``.
   * - S7
     - A top net's guide enters a partition's outline at its own pin (a
       lookup pin on the south edge, an update pin on the north edge). The
       crossing count shrinks each outline by a gcell and exempts guides
       within a gcell of the net's own pins, so such a net is not counted.
       That test is for overlap, though, and the router writes one guide for
       each straight segment. A vertical M5 guide that starts at a north pin
       and runs through the partition to the rows below, or from the strip
       down to a south pin, overlaps its own pin's gcell and is not counted
       either.
     - minor
     - Exempt only the gcells next to the pin. Each guide below M7 is cut into
       gcells, or clipped by its pin's neighbourhood, before it is tested
       against the shrunk outline.
     - Run T19: ``scripts/partition_crossings.tcl`` passes on the final
       global route (34,592 nets with guides, none through a partition below
       M7) and fails on a copy with one M4 guide laid across pipe 3. It
       passes on T20 as well.
   * - S8
     - The clock port stood at the die's centre (x 336.44 um in T17) with the
       test pins up to 25 um either side. With the filter macros against the
       north edge, that x lies on the macro of generation 1, position 1
       (x 330.858 to 339.218 um, its top 2.35 um below the pin), every pin
       east of the clock lies over the east group, and the partitions' root
       buffer, laid 4 um below the port, would fall inside the macro.
     - none (handled)
     - The north pins now sit over the logic gap at the centre of the
       partition row, ``clk`` at x 306.492 um and the other 19 pins between
       301.692 and 311.292 um. The gap runs from 300.500 to 312.498 um and
       leaves 7.68 um between the pin-side keep-outs for the root buffers.
       The scan pins of pipes 1 and 2 (231.4 to 237.8 um and 386.6 to
       393.0 um) stay clear of the macros (255.420 to 357.578 um). The feeds
       to pipes 0 and 3 become about 312 um each, against about 360 and
       300 um in T17.
       Note that ``rst_n`` now lies about 13 um farther from the east reset
       synchronizer, whose 1,000 ps bound had 25.9 ps of slack at T17's
       placement.
     - Run T19: the clock, reset and test pins stand at x 301.7 to
       311.3 um, and the partition pins are fed at 203.0 to 276.5 ps (T17:
       175 to 305 ps). On T20's final database ``rst_n`` reaches the clear of
       ``lookup3_reset_sync`` after 798.5 ps at SS (row X1).
   * - S9
     - The buses pass under the filter macros in one lane, from the
       partitions' top edge at 217.92 um to the macros' foot at 260.688 um.
       At a macro's column these 42.8 um are all that M2 and M4 have, while
       M6 runs over the macros for the strip's 77.5 um. At the router's
       pitches and adjustments the cut holds about 1,450 tracks on M2 and M4
       and about 870 on M6, against a widest cut of about 1,400 wires (1,384
       at T14's placement) plus the pin access of the logic packed around the
       macros (28% of the free area there in T17). T10 gave the macros'
       columns about the same M2 and M4 height, in two lanes, and overflowed
       18,701 times after its tree, and T17, with about 62 um there, still
       left about 710 congestion markers at the macros.
     - serious
     - Route T19 globally after its tree before further work rests on the
       77 um strip, whose height the 200,000 um2 goal does not let grow. If
       the macros' columns overflow, send only the full bits and positions
       (40 bits a pipe) to the filter and select the 320-bit record with the
       grant near the queue. That takes the westward records of pipes 2 and 3
       and the selected record off the cut east of the gap, about 300 wires
       fewer there.
     - Run T19: global routing after the tree ends with no overflow after
       ten rounds (M2 18.0%, M4 18.0%, M6 18.5% used), so the record select
       stays where it is. Run T20: no overflow after the tree or after the
       repair round, whose own detailed route left 104 violations in the
       strip's first rows above pipes 1 and 2 (y 224 to 228 um).
   * - S10
     - The queue count stands beside the filter and the status register (at
       x 182 to 189 um, y 224 to 229 um in T17), about 650 um of wire from the
       learn pins. The release now starts there from ``read_pointer``.
       ``record_freed`` is its XOR with ``read_pointer_delayed``, ANDed with a
       2:1 mux of the entries' beat numbers compared with 1, so about three
       gates (60 to 80 ps at SS) come ahead of the same wire. On T17's tree
       database that path from the ``release_ahead`` flop had +28.3 ps to the
       room flag and +32.7 ps to ``count_down[3]``, so it ends about 30 to
       50 ps short (estimate).
       The function is safe, because beat 2 is loaded on the edge after
       beat 0 is taken, at least an edge before the release.
     - serious
     - Register ``record_freed`` beside the drain and release the record on
       the second edge after its beat 1 is taken. The count then stays high a
       cycle longer, which keeps room safe and can drop at most one more
       candidate while the queue is full. The specification's sentence and the
       room readings of ``+test=learn_full`` change with it.
     - ``+test=learn_full`` for the function, passing at aaad851. Timing in
       run T20, timed again at SS under the functional constraints on signoff's
       extracted database: the release path from ``queue.read_pointer``
       through ``record_freed`` to ``filter.room_below63`` has +53.0 ps, and
       the count registers +171.2 ps or more, so ``record_freed`` stays
       unregistered. On the one-tree top (probe T24p, global route) the same
       path is the worst, -222.8 ps, with ``read_pointer`` on the east
       column's branch about 190 ps after the count registers on pipe 1's
       tap; the cause recorded there is the east branch's target, and the
       data path itself took 966 ps from the pointer's clock pin to
       ``count_up[1]``. ``record_freed`` is now registered
       (``record_released``, rtl/table_learn_queue.v) and the specification
       says the second edge; the top bench passes 16 of 16 with it, and its
       filter model keeps the readings of release delays -1 to 3 open, so it
       does not pin which edge.
   * - S11
     - ``read_pointer`` selects all 129 output bits, so a buffer tree and a
       mux stand between its clock and each learn pin, against 550 ps of
       output delay from the mean register clock.
     - none (handled)
     - The old output flops reached ``learn_data[0]`` with +111.2 ps on T17's
       tree database (clocked at 820.1 ps against a reference at 790.9 ps,
       through an inverter and two buffers). The pointer is fixed beside
       ``learn_valid`` and the learn pins span about 32 um, so its tree needs
       two levels, and with the mux about +90 ps remain (estimate).
     - Run T19: signoff's output setup misses by 16.7 ps on
       ``learn_data[126]`` (3 endpoints), with no repair after the tree.
       Run T20: -46.9 ps on ``learn_data``, 124 of 288 outputs.
   * - S12
     - Hold at ``learn_ready``. The input has a 0 ps minimum delay against the
       early arrival of the reference register, and the flops behind it stand
       at the south-east corner, late in the tree. On T17's tree database the
       reference arrives at 689.8 ps (early) and the queue's flops there at
       829.9 ps (late), so hold needs about 136 ps of data delay, not the
       75 ps that the record of T16 gives. On the net that 23 flops shared,
       that delay cost 246.1 ps of setup in T17.
     - none (handled)
     - ``read_pointer`` is the only flop on the input, so the hold cells sit on
       its own net. With the input at 790.9 + 550 ps and the capture near
       1,690 ps, about 150 ps of setup remain after 136 ps of hold delay and
       two gates (estimate).
     - Run T19: after the tree the path into ``read_pointer`` misses
       setup by 39.9 ps (placement estimate), against -246.1 ps from
       ``learn_ready`` in T17.
   * - S13
     - Timing repair removes buffers (156 in T17's tree stage) and lays new
       ones on the straight line, which the split after each repair corrects.
       The split at global routing comes after that stage's last repair,
       though, so its buffers are never sized or checked for slew, and the
       top's eco stage does no repair. On T17's placement the split also left
       2 of 154 crossing nets, and the stages that count them only print the
       figure.
     - minor
     - Run ``repair_design`` on the nets that the last split made, and fail
       the stage when ``detour_count`` is not zero.
     - Run T19: 9 signal nets still cross after the tree stage, all
       vertical within 1.2 um of a channel edge, and its global route passes
       ``scripts/partition_crossings.tcl``. Run T20: the repair round's route
       left an unbuffered detour wire with 2,403 ps of slew at
       ``detour_0_717581/A``, the worst of 119 pins over the slew limit.
   * - S14
     - Skew across the hierarchy, the spread of register arrivals at SS over
       the top and all four partitions, must stay within 100 ps. P5's slow view
       spreads one partition over 439.9 to 540.2 ps (100.3 ps, 82.7 ps by
       signoff), and T17's tree put the top's registers at 689.7 to 831.0 ps
       (141.3 ps, 532 port registers more than 20 ps late) with the partitions'
       pins at 298.1 to 309.0 ps. Together that is about 690 to 849 ps,
       about 160 ps.
     - serious
     - Balance both levels to one window instead of a target. The
       partition's leaves need to come within about 40 ps of each other, and
       the top's early branches and late port registers within about 50 ps of
       the partitions' mean.
     - Run T19: ``scripts/clock_skew.tcl`` gives 212.1 ps over 26,855 flops
       at SS, with the top's flops at 692.8 to 885.5 ps and each partition
       about 80 ps wide. Not measured on T20, whose port skew is 126.3 ps,
       from the reset synchronizers below the partitions.
   * - S15
     - The specification says that the channels hold only their taps, but the
       placement stage takes the channel rows out with their end caps and
       taps, so a check written from the specification would look for cells
       that are not there.
     - minor
     - State that the channels have no rows, and so no cells or taps.
     - Run T19 takes the channels' rows out (2,400 rows and 4,800 end caps
       and taps), and the specification now says that the channels have no
       rows.

Fourth review
-------------

The clock and interface rework after runs T19, T20 and P6 was reviewed in the
same way. It builds one clock tree at the top, whose trunk runs along the
north strip on M6 and M7 with a tap above each partition's clock pin. Each tap
splits at once into the pin's wire and a branch for the top's registers near
it, built from the same buffers and clock gate kind as the partition's deepest
branch, and the tree stage fails where the two sides differ by more than about
15 ps at SS or FF. The partition's tree is cut to at most 350 ps of register
insertion delay at SS with a spread of at most 50 ps, and the memories hang on
a branch of their own, 50 ps ahead of the registers that launch into them. No
top register stands below the partitions: each pipe's reset synchronizer sits
in the strip's first rows above its partition and drives the gates of
``lookupN_ready`` and ``resultN_valid`` in the port buffer rows as an output
path. Inserts travel through five ``table_insert_stage`` registers (commit
02cbed3), and the pinned interface registers get regions a few rows deep
above their pins.

Rows W1 to W5 were worked before this review, and rows X1 to X6 are new.
Figures come from the run records and from the final databases of P6 and T20,
timed again with OpenSTA at SS and FF under the functional constraints (T20 on
P6's views). A nominal arrival is taken without the 5% derate and with the
constraints' BUFx4 driver at the clock port, so it is about 20 ps above the
view's at SS. A figure marked as an estimate adds delays from these databases
and 0.76 ps/um of repeated wire (third review) to a distance. The fixes are
proposed here and are not yet in the specification or the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - With the gating of ``lookupN_ready`` and ``resultN_valid`` moved onto
       a partition flop or an ordinary strip register, ``rst_n`` dropped
       10 ps before an edge leaves ``lookupN_ready`` high on that edge. The
       pipe accepts the lookup, and its synchronous reset drops it on the
       next edge with no result (R7 reopened).
     - serious
     - Keep one asynchronously cleared synchronizer per pipe
       (``lookupN_reset_sync``), moved into the strip's first rows above its
       partition on that partition's tap. Its output drives the AND gates in
       the port buffer rows as an output path (about 60 ps clock to output
       and 215 um of wire within the 570 ps that the 400 ps output delay
       leaves).
     - The reset-edge test in ``+test=reset_core``, the count of top
       registers below the partitions (zero), top output timing of
       ``lookupN_ready`` and ``resultN_valid``.
   * - W2
     - A tap feeds a partition pin and top registers. The balancing skips
       partition pins, sees the tap's registers 250 to 300 ps early and lays
       a delay chain above the tap, which moves the pin with it, so the
       partition sits 250 to 300 ps after the top's registers.
     - serious
     - Split each tap at once into the pin's wire and a register branch, and
       count a partition pin as a load clocked at its arrival plus the
       partition's insertion delay.
     - The tree record's offset of each partition's registers to the top's
       at its tap.
   * - W3
     - A tap's register branch of BUFx4 tracks the partition's gated
       branches at SS but not at FF (P6's BUFx4 root chain is 36 to 55 ps
       late at FF), so the 1,432 candidate bits from the partitions into the
       top need 60 to 80 ps of hold again.
     - serious
     - Build the register branch from the same buffers and clock gate kind
       as the partition's deepest branch, and check the offset at SS and FF
       in the tree stage, failing above about 15 ps.
     - The 20 worst interface paths at SS and FF, before and after, and the
       hold cell counts.
   * - W4
     - Router credits sized to the longer loop without a larger intake
       overwrite an intake entry in a burst to one pipe. A larger intake
       costs about 250 scan flops per partition and gains nothing at the
       distinct-bucket rate.
     - serious
     - Keep four credits and the four-entry intake, and state and test the
       per-pipe, merged, malformed and total insert rates and the head
       register's blocking.
     - The insert rate runs of the testbench, to one pipe back to back and
       over four pipes.
   * - W5
     - Port skew was given as 100 ps, but signoff holds port registers within
       50 ps (5% of the period) of the mean at every corner.
     - minor
     - 50 ps at every corner. 100 ps is only the spread across the hierarchy
       at SS.
     - Signoff's clocks check at both levels, ``scripts/clock_skew.tcl``.
   * - X1
     - ``rst_n`` falls 10 ps before edge e with every transfer offered. No
       gate moves a pin in 10 ps, so the lookup at e is taken and is lost
       with the other lookups in flight when the partition resets at e+2.
       The specification has the ready pins low on the edge at which the
       reset asserts (e+1, when the top's registers take ``core_reset_n``),
       so ``rst_n`` must reach them within 600 ps, the cycle less the 400 ps
       output delay. In functional mode that path runs through the
       synchronizer's asynchronous clear, and OpenSTA leaves preset and
       clear arcs out by default: on T20 no path is found from ``rst_n`` to
       ``lookup0_ready``. With the arcs enabled, T20's path to
       ``lookup3_ready`` takes 1,076.6 ps at SS (798.5 ps to the clear pin,
       115.9 ps to QN, 161.3 ps of bypass mux, AND gate and port buffer),
       476.6 ps over. In the rework, pipe 3's path runs about 371 um from
       ``rst_n`` (x 307.7 um) along the strip to above ``lookup3_ready``
       (x 601.2 um) and 215 um down on M7, about 610 ps (estimate: 282 ps of
       strip wire, 116 ps clear to output, 61 ps of bypass mux, 50 ps for the
       driven drop, 100 ps of AND gate and port buffer). The output path of
       W1 is timed from the synchronizer's clock and covers only the
       release.
     - serious
     - Time the assertion. The flow's timing reports and the flat timing
       check enable OpenSTA's preset and clear arcs
       (``sta_preset_clear_arcs_enabled``) and hold ``rst_n`` to every ready
       and valid pin to 600 ps at SS. Each synchronizer stands at the x of
       its pins and drives the M7 drop through a BUFx12f. The interface
       document states that the pins fall within 600 ps of ``rst_n``, and
       that a transfer on an earlier edge is taken and lost with the
       pipeline.
     - ``scripts/reset_assert.tcl`` times the paths with the arcs enabled
       and holds ``lookupN_ready`` to 600 ps and ``resultN_valid`` to
       550 ps, the period less each pin's output delay. On T20's final
       netlists and SPEF it fails on all eight pins, ``lookup3_ready`` at
       1,084.2 ps. On probe T24p, with placement estimates at SS, the worst
       path is ``rst_n`` to ``lookup3_ready`` at 909.4 ps placed and
       901.5 ps after the tree stage, 419.1 ps of it to the clear pin
       through five repair buffers. The placement stage now drives the
       clear pins on a BUFx16f chain along the synchronizers' row, ends
       each gating wire on its gates and swaps the cells of these paths to
       SLVT. Run again on T24p's resized database, it gives 608.4 ps to
       ``lookup3_ready`` and 608.2 ps to ``result3_valid`` (253.8 ps to the
       clear pin, 98.1 ps to the output, 194.6 ps down the channel and
       through the bypass gate, 61.9 ps of AND gate and port buffer), and
       at most 520.8 ps on pipes 0 to 2, so pipe 3 is still 8.4 and
       58.2 ps over. On the routed tops the check fails: T25 gives
       639.4 ps to ``lookup3_ready`` and 558.4 to 639.5 ps to the valid
       pins, T26 682.2 ps (265.1 ps of it to pipe 3's clear pin in T25).
       The shift-mode bound of the bypass runs along the same wires. The
       reset-edge test has no delays and cannot show it.

       On T26 the hub's wire to pipe 2 and ``resetchain_east_1`` ran on M2
       and M4 (141 um in 114.1 ps) and each synchronizer's wire down its
       channel on M3 (216 um in 53.2 to 147.5 ps). The stitch and tree
       stages had laid seven buffers on those wires and the detour split
       two more, so pipe 3 took 167.8 ps from its turn buffer to its gate.
       The placement stage now marks the chain and turn buffers, their nets
       and the synchronizers' output nets dont-touch, which repair and the
       detour split respect, and the global route and the repair round lift
       these nets onto M6 and M7 (``lift_reset_guides``). The 160 um span
       stays, because on M6 a BUFx16f stage costs least per micron near it.
       ``scripts/reset_estimate.tcl`` times the paths on a stage database.
       All of the following are estimates at SS on T26's databases. From
       the guides of ``5_1_grouted`` it gives 628.9 ps to ``lookup3_ready``
       and 661.8 ps to ``result2_valid``. With the nine later buffers taken
       out, the nets marked and the top routed globally again, the router's
       own layers give 608.3 ps to ``result3_valid``, and placement
       estimates at the RC that T26's extraction gives its M6 wire (13.0 ohm
       and 0.204 fF per um) give 460.0 ps to ``result3_valid`` (183.2 ps to
       the clear pin, 83.8 ps to the output, 105.6 ps to the gate, 87.4 ps
       to the pin), 90.0 ps under its bound, and 130 to 222 ps under on
       every other pin. The same method gives 28.6 ps for the M6 wire that
       T26's extraction puts at 45.0 ps. The lifted guides themselves carry
       no vias, and the estimate from them leaves those nets without wire,
       so it is not used. The placement, stitch, tree and global route
       stages were also run with the change from T26's resized database:
       none laid a buffer on these nets, the tree stage's detour split laid
       one signal buffer where T26's laid three, and the estimate at M6 RC
       gave the same figures. Routed and extracted, the pipes' pins pass:
       ``result3_valid`` at 408.4 ps on T28 and 433.0 ps on T34. The check
       did not then hold ``insert_ready`` and ``learn_valid``, which
       ``east_reset_sync`` gates. It holds them to 500 and 450 ps since
       cece021, and on T36, with ``rst_n`` east of the filter macros and the
       east reset path built beside ``learn_valid`` (8c8b0b9), the worst of
       the ten pins is ``learn_valid`` at 417.7 ps of 450
       (``runs/connection_table-skew.rst``).
   * - X2
     - Branches of the same cell kinds, balanced at SS, part at FF by their
       wire. On P6's gated clock paths the cell delay at FF is 0.548 of its
       SS value and the wire delay stays (47.4 and 47.2 ps on average), so
       two branches balanced at SS differ at FF by about 0.45 times the
       difference of their wire delays. ``stage_l4`` (778 registers, 65.3 ps
       of clock wire) and ``write_buffer`` (4 registers, 13.8 ps) are clocked
       at 515.9 and 515.4 ps nominal at SS, but at 314.9 and 287.9 ps at FF,
       27.0 ps apart, both behind BUFx12f, BUFx8, BUFx4 and ICGx1 cells. The
       partition's register groups carry 13.8 to 67.2 ps of clock wire, so a
       tap's branch whose wire differs from the partition's mean by more
       than about 33 ps fails the 15 ps check at FF whatever cells it has.
       On T20 the partitions' registers (pin arrival plus the view's mean)
       stood 30.8 to 91.4 ps after their own pipe's candidate transport
       registers at SS and -15.4 to +28.6 ps from them at FF, a drift of 46
       to 63 ps.
     - minor
     - Give the tree stage a second control. Balance each register branch at
       SS with buffers and at FF with its wire, to the mean clock wire delay
       of the new partition tree, and write the cell and wire parts of both
       sides into the tree record at SS and FF.
     - Run T24 on P7's views: the tree stage stopped on its tap check,
       with the SS and FF offsets of one tap 21 to 28.5 ps apart (pipe 1 at
       -11.1 and +17.4 ps) after centring with whole and swapped BUFx12f
       (``runs/connection_table-tree.rst``). With SLVT chain buffers, whose
       delay scales from SS to FF like the partition's tree, probe T24s
       centres every tap within 12.9 ps; the flow now uses them.
   * - X3
     - A pipe's 357 candidate registers face candidate pins that span
       69.5 um of the partition's north edge (x 2.06 to 71.52 um of its
       outline). A scan flop (SDFHx1, 1.35 um) with a padding site on each
       side takes 1.458 um, so a row over the pins holds 47 of them, and the
       357 need 7.6 rows at full density. T20 fixed them in 12 rows
       (y 219.24 to 222.21 um) at about 63% of the row length, and its
       repair round left 104 router violations just above them. A region a
       few rows deep cannot take them, nor the tap's branch and the reset
       synchronizer beside them. An insert stage's 72 registers over the
       27.8 um of update pins need 3.8 rows at full density.
     - minor
     - Size each region from its register count at about 65% of the row
       length, 12 rows over the candidate pins and 6 over the update pins,
       or let the candidate region run past the pins towards the clock pin.
       The placement stage reports each region's utilization.
     - Not run yet: placement of the first top of the rework, with region
       utilization and router violations in the strip's first rows.
   * - X4
     - The memories' lead under the shorter tree. In P6 a bank is fed by
       ``intake.owner_bucket`` (write enable, 473.7 to 479.9 ps nominal at
       SS), ``index_l3`` (address, 479.8 to 495.9 ps), ``buffer_word``
       (write data, 513.0 to 519.9 ps), ``clear.address`` (517.6 to
       523.0 ps) and ``read_l3`` (chip enable, 522.8 ps), 49.3 ps in all.
       At FF every memory input has at least 88.5 ps from clock to pin
       without hold cells (``buffer_word`` to ``wd_in``), against the 50 ps
       hold of the typical-only view and 10 ps of uncertainty. P6's hold miss
       is ``way[2]`` bank 0, clocked 15.4 ps after ``index_l3[8]`` at SS
       (511.1 against 495.7 ps) and 8.7 ps after at FF, -0.4 ps at its
       ``ce_in``. The rule fails that memory whichever launcher it counts
       from. A memory at the rule's limit, 26 ps ahead at SS, is about 15 ps
       ahead at FF, which leaves about 20 ps of hold on the shortest input
       with the 5% derate of a 350 ps tree (estimate).
     - none
     - None needed. The specification should name the earliest launcher of
       each memory as the reference, because the launchers of one bank spread
       as widely as the registers' whole window.
     - P10's view report at SS: each of the 9 memories is clocked at least
       46.8 ps ahead of its earliest launching register (the version
       memory), and signoff's hold at FF passes at +11.0 ps.
   * - X5
     - A scan hop from a tap register into a partition's ``scan_in`` at FF,
       and the same hop in shift mode at 100 MHz. The partition pads its
       inputs for a minimum delay of 0 ps from its own mean register clock. A
       tap register 15 ps before that mean, the most that the tree stage
       allows, launches 15 ps early and loses about 10.5 ps more to the 5%
       early derate on its branch (about 210 ps at FF below the tap), but
       gains 35.9 ps of clock to output (SDFHx1 at FF in T19's flat timing)
       and its wire, so the data reaches the pin about 10 ps later than the
       partition's own check assumes (estimate). Shift mode uses the same
       clock paths, with the
       gates enabled by ``scan_enable``, so its hold is the same and its
       setup has 9 ns more. Hops out of a partition launch late and gain.
     - none
     - None. The margin falls to about 0 ps with the tap register 27 ps
       early at FF, which the fix of X2 prevents.
     - Flat timing at FF in both modes on T34: no scan hop misses hold. The
       only misses are 3 data paths from the partitions' candidate registers
       into the holding blocks (-4.7 ps), listed under ``flat-timing`` in
       ``signoff/pending``.
   * - X6
     - Eight inserts to pipe 0 for different buckets, back to back from an
       idle router at edge n. Six are taken at n to n+5, and ``insert_ready``
       is low from n+6 to n+14. The router sends four at n+2 to n+5 on its
       four credits, and the intake takes them at n+7 to n+10. The first
       leaves for its slot at n+8 and the next of another bucket every 7
       edges (n+15, n+22, n+29). The credit of the entry that left at n+8 is
       counted from n+14, the fifth insert is sent at n+15 and reaches the
       intake at n+20, and so on. The intake holds 1 to 3 entries from n+7
       on, never 5 and never none, so the pipe takes 1/7, as the
       specification gives. Merged updates to pipe 3 leave on the edge after
       they arrive and their credits come back 7 edges after the send, 4 in
       7 cycles with at most one entry held.
     - none
     - None. Four credits and the four-entry intake hold.
     - The insert rate runs of the testbench (W4).
