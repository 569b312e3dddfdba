lookup_pipe second route
========================

Run P4 took the partition from its stitched database of run P3 through the
clock tree, routing and GDS with ``make gds LEVEL=lookup_pipe`` on 6 threads,
on the flow of branch commit 15b9d5a (merged as 7a5f302), and wrote its views
with ``make abstract LEVEL=lookup_pipe VIEW_STAGE=finish``. The partition RTL
is that of 66fe643, as in P3. ``signoff run signoff/lookup_pipe.toml`` judged
it in both modes, and a second run with ``--record`` wrote its figures to
``runs/signoff.csv``.

Changes
-------

* The two banks of each way column stand 0.48 um apart. The upper bank's
  ``rd_out[0]`` pin lies 48 nm above its lower edge, and M4 needs 72 nm to the
  lower bank's blockage.
* Hold is repaired first where setup allows and then without that limit. Run
  P3 had put two HB4 cells behind ``update_valid``, ahead of a buffer that
  feeds the setup-critical ``lookup_ready`` flop.
* The tree is legalized before it is adjusted. Chains of three or more of the
  tree builder's BUFx12f delay buffers are rebuilt from BUFx4 cells spread
  along their route (62 cells became 38), the ungated registers' chain is
  trimmed to the mean, and early port registers get a buffer on their leaf
  net, after the tree and again at global routing.
* Global routing keeps 0.85 of M4 back and none of M5 and M6, so the clock
  trunks stay on their layers more often, and slews are repaired to 280 ps
  before and after hold repair.

Results
-------

================================ ======================== ========================
Check                            P3                       P4
================================ ======================== ========================
Setup at SS                      -95.0 ps, 20 endpoints   +0.09 ps
Hold at FF                       +1.7 ps                  -8.9 ps, 6 endpoints
Clock port skew                  59 ps, 32 registers over 28.9 ps, none over
Clock pin slew at TT             74 ps, 1 pin             94.8 ps, 11 pins
Data slew                        342 ps, 3 pins           376 ps, 3 pins
Router violations, DRC markers   4, 0                     0, 0
IR drop VDD, VSS                 0.77%, 0.65%             0.504%, 0.750%
Clock latency, skew (signoff)    444 ps, 128 ps           494 ps, 92 ps
Rules report (c)                 102 wires                57 wires
Detailed routing                 3,547 s                  2,929 s
Cells without fill and taps      30,681                   30,823
================================ ======================== ========================

The first run ended in SIGNOFF FAIL with 22 groups passed (DRC, LVS,
equivalence, gate-level simulation, crossings, power, bench, coverage and
mutants among them), and failed routing only because its open item had
nothing left under it. With the open items updated, the recorded run ends in
SIGNOFF OPEN with 23 groups passed and ir, slack, clocks and electrical open.
The misses that remain are in ``signoff/pending``:

* Hold at FF: six scan hops from ``stage_l4.stored`` to ``stage_l4.d`` (SI),
  from the stage_l4 branch (271.7 ps) to the stage_ram branch (324.1 ps).
* Clock pin slew: the leaf buffer ``clkbuf_3_2__f_clk_regs`` was legalized to
  the far side of a bank column from its 11 registers.
* Data slew: the three pins are on the net of hold cell ``hold9517``, which
  the second slew repair did not fix.
* IR drop on VSS: three BUFx4 that branch balancing stacks beside the clock
  gate of ``hash.partial_register``.

Own checks on the routed database: ``scan_shift`` passes (8 chains of 623 or
624 flops), ``slvt_share`` passes (0%), ``utilization`` passes (54.6%),
``fourstate_reset`` passes on the final netlist, and ``rules_report`` fails
rule (c) with 57 clock wires off M5 and M6.

Global routing did not repeat on the same tree: one run ended with hold at
-4.0 ps at FF and another at +3.2 ps, and routing every net again after repair
gave back up to 19 ps of hold. Clock slew and the VSS drop showed only at
signoff. No ECO was run.

Run P5: a repair round on the routed partition
==============================================

Run P5 rebuilt the partition from an empty build folder with
``make gds LEVEL=lookup_pipe`` on 8 threads, on the flow of commit a4a1b92
(partition RTL of 66fe643), wrote its views with
``make abstract LEVEL=lookup_pipe VIEW_STAGE=finish``, and was judged by
``signoff run signoff/lookup_pipe.toml --record``. Up to detailed routing its
flow is P4's, merged on main. The new stage ``eco`` (``flow/eco.tcl``) sits
between detailed routing and fill: it extracts the routed database, moves leaf
buffers more than 30 um from their registers' centre back beside them, repairs
slew and hold on the extracted parasitics, legalizes only the new, resized and
moved cells, and routes the design again on the updated guides.

======================================= ============== ======================
Stage (flow's own report)               Setup at SS    Hold at FF
======================================= ============== ======================
detailed placement (ideal clocks)       +45.2 ps
clock tree and repair                   -31.3 ps       +4.2 ps
global route and repair                 +5.0 ps        -4.0 ps
detailed route, extracted               +30.6 ps       -10.7 ps, TNS -29.7 ps
repair round, routed again, extracted   +26.3 ps       -1.3 ps, 1 endpoint
======================================= ============== ======================

The repair round moved six leaf buffers by 30.8 to 69.3 um, among them
``clkbuf_3_2__f_clk_regs`` with its 11 registers, the leaf whose distance gave
P4 its 94.8 ps of clock slew; resized 9 cells and added 19 buffers for 24 slew misses; and added 247
hold cells for 282 endpoints at a 15 ps margin. 546 nets changed, and the
detailed router ended with no violation (1,586 s for the stage, against 1,034 s
for the first detailed route).

Its first version routed only the changed nets. The detailed router then
stopped on connectivity breaks in nets that the repair had not touched, so the
stage routes every net again. Its second version saved the database after
extraction, which drops the router's patches: signoff read 3,031
corner-spacing markers on M2 to M6 and two wires missing from the GDS. The
database is now saved first.

Signoff
-------

The first run ended in ``SIGNOFF FAIL`` with 23 groups passed: ``clocks``
failed only because its open item had nothing left under it, since clock pin
slew now passes. With that row removed, the recorded run ends in
``SIGNOFF OPEN`` with 24 groups passed (DRC, LVS, routing, clocks,
equivalence, gate-level simulation, crossings, power, bench, coverage at 100%
of lines and branches, and mutants at 100% and 95% in control among them).
Open:

* slack: setup -0.6 ps at SS on one endpoint (``rst_n`` to
  ``write_buffer.age[2]``), hold -1.3 ps at FF on one scan hop
  (``stage_l1_copy.stored[43]`` to ``intake.input_register.q[102]``, SI), in
  both modes. The flow's own report, with the flow's port constraints, gave
  +26.3 ps of setup.
* electrical: two pins at 374.5 ps against 320 ps, on the net of hold cell
  ``hold11588``. The round repairs slew after its hold repair, but on
  parasitics that give the new nets no wire (``EST-0027``), so it did not see
  them.
* ir: 0.644% on VDD and 0.580% on VSS against 0.5%, now at the memories'
  clock delay buffers along the north edge (y 213.3 to 213.6 um). P4's worst
  point, the stacked chain beside ``hash.partial_register``'s clock gate, is no
  longer the worst.

Clock latency 514 ps and skew 82.7 ps at SS, port skew 33.4 ps (signoff
figures). The SS view gives the top a register insertion delay of 498.6 ps
(``reports/view_SS_clock.txt``).

Own checks on the final database: ``scan_shift`` passes (8 chains),
``fourstate_reset`` passes, ``slvt_share`` passes (0 of 31,034 cells),
``utilization`` passes (54.7%), and ``rules_report`` fails rule (c) with 85
clock wires off M5 and M6 (57 in P4).
