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
     - ``+test=registers`` (access during the clear)
   * - S2
     - The core-reset flag was asserted directly by ``rst_n`` inside live APB
       logic, so ``PREADY`` could be sampled as 1 with ``PSLVERR`` 0 for a
       dropped write, and a flop could go metastable.
     - serious
     - The flag passes two more ``apb_clk`` flops, which no reset clears,
       before any APB logic uses it. The request still drops within the 40 ns
       minimum reset.
     - ``+test=resets``. A zero-delay simulation cannot show the metastable
       case, so the structure is held by the ``signoff`` crossings check.
   * - S3
     - The version macro was turned by 90 degrees, which puts its gates across
       the single gate direction of the process.
     - serious
     - Only R0, MX, MY and R180 orientations. The version macro stands upright
       at the south end of a logic aisle.
     - ``make check_floorplan`` fails on a macro turned by 90 degrees (seen
       once on a copy of the placed partition).
