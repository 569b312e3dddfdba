connection_table: the reset assertion, the views' early arcs and shift mode
===========================================================================

Run T35 built the top from synthesis on the views of the partition's run P11,
after four checks of the sign-off had been found weaker than the sign-off
that they stood for: the reset assertion bound of ``insert_ready`` and
``learn_valid``, the early clock-to-output arcs of the Liberty views and the
check of them, the shift-mode constraints, and the exit status of ``make
signoff``. Timing is at SS with 30 ps of setup uncertainty unless named.

Run T35
-------

The views
~~~~~~~~~

``make abstract LEVEL=lookup_pipe VIEW_STAGE=finish`` at 50d662e wrote the
partition's views from P11's routed database, each corner in a session of its
own, with an early clock-to-output group for each output beside the late one
(``runs/lookup_pipe-closure.rst``, run P11).

First placement, at 50d662e
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement stage drove ``rst_n`` to ``east_reset_sync`` by the strong-buffer
chain for the first time. ``scripts/reset_estimate.tcl`` on the placed
database, with every wire at the RC that extraction gave the lifted M6 wire
(``PARASITICS=placement``, ``WIRE_RC="0.013 0.204 0.013 0.204"``):

==================== ============ ============ ======== ========================================
Pin                  Resized (ps) Placed (ps)  Bound    Placed: to clear, clear to Q, gate, pin
==================== ============ ============ ======== ========================================
``learn_valid``      784.9        521.3        450      316.3, 65.5, 25.5, 114.0
``insert_ready``     773.5        514.1        500      316.3, 65.5, 25.5, 106.8
``result3_valid``    737.9        458.4        550
``lookup0_ready``    655.8        399.1        600
==================== ============ ============ ======== ========================================

The resized database is the one before the placement stage's rework of the
reset paths. On the placed one the pipes' eight pins passed and the east pins
did not. ``rst_n`` stood beside ``clk`` at x 307.7 um and ``east_reset_sync``
beside ``insert_ready`` at x 670.5 um, so the chain ran about 580 um from the
hub to the clear pin through four BUFx16f stages of about 40 ps each, and the
gates of both pins reached their port buffers through a BUFx2 that the
placement had left between them, 18 and 29 um away. Trials on that database
gave: the buffers taken out and BUFx6f port buffers, ``learn_valid`` 495.5 ps;
BUFx24 or INVx13 for the chain's stages, 516.9 and 489.9 ps, since the wire
between the stages costs only 25 to 32 ps; the synchronizer, inverter and
gates beside ``learn_valid``'s pin with an INVx3, 458.3 ps.

The mend (8c8b0b9) puts ``east_reset_sync`` in the rows beside ``learn_valid``,
takes out the buffers between each east gate and its port buffer, sizes the
port buffers to BUFx6f and the inverter to INVx3, places the gates beside
their port buffers and the inverter beside the synchronizer, marks these cells
and nets dont-touch, and places ``rst_n`` on the north edge just east of the
filter macros (x 363.66 um), about 56 um nearer the south-east corner. The
same estimate of the new placement gives ``learn_valid`` 429.5 ps,
``insert_ready`` 433.2 ps and ``lookup0_ready`` 421.8 ps, and every pin within
its bound.

From the pins stage on, at 8c8b0b9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make gds LEVEL=connection_table`` on 12 threads ran the stages from the pins
stage on in about 105 minutes: grid 213 s, global placement 483 s, tree stage
560 s, detailed routing 1,529 s, repair round 1,916 s, touch-up round 108 s
and its route 1,114 s. Every route ended with no violation, the touch-up
route on its first attempt.

============================== ============ ============ ==============================================
Stage                          T35 (ps)     T34 (ps)     Worst path in T35
============================== ============ ============ ==============================================
Detailed placement, ideal      -20.4        -16.1
Tree stage                     -24.0        -45.1
Global route                   -225.2       -152.2
First extraction               -234.1       -143.6
Repair round                   -142.9       -70.6        ``arbiter.part_select[1]`` to ``filter.f1_record``
Touch-up, its estimates        +11.3        +11.2
Touch-up, extracted            -113.9       +7.3         ``arbiter.part_select[1]`` to ``filter.f1_record[16]``
SLVT swap (5b105d6)            +16.9
============================== ============ ============ ==============================================

The touch-up round's route lost 125 ps on the paths from the arbiter's part
select into ``filter.f1_record``, whose select tree drives 57 and 54 loads a
stage, and whose last gates drive 20 to 35 fF of wire to the registers; T34
lost 3.9 ps there. ``flow/vt_swap.tcl`` (5b105d6) then gave the 326 RVT and
LVT data cells on the paths under 10 ps of setup their SLVT twins, which have
the same footprint and pins, on the touch-up route and its extraction, with
no new routing. A first try that swapped registers as well took hold at FF
from +9.6 to +5.2 ps on scan hops whose launching register had become SLVT,
so registers keep their flavor. The flow's own extraction after the final
stage reads setup +16.9 ps and hold +9.6 ps.

Sign-off
~~~~~~~~

``make signoff`` ran ``signoff run --record`` at both levels, the own checks
and the hand-off checks, from the checkout of 5b105d6 with the
``scripts/liberty_timing.tcl`` of 194f81e, the next commit, which changes that
file alone (below).

Partition, P11: SIGNOFF PASS, 28 groups passed, setup +18.7 ps at SS, hold
+11.0 ps at FF, 23,124 timed endpoints in both modes.

Top, T35::

    PASS  slack        42 of 42 items passed, 251 s
    PASS  clocks       16 of 16 items passed, 617 s
    PASS  constrained  19 of 19 items passed, 617 s
    PASS  drc          3 of 3 items passed, 1147 s
    figures: ... placed_cells=32017 cell_area_um2=5298.7 setup_slack_ns=0.016872 hold_slack_ns=0.006967 timed_endpoints=37192 ...
    SIGNOFF PASS connection_table: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +16.9 ps at SS (``core_reset_sync`` to ``queue.reset_drain_n``), hold
+7.0 ps at FF (``lookup1_key[284]`` into pipe 1), both modes; shift mode
setup +612.1 ps at SS. Port skew 18.4 ps at SS (func), clock pin slew 50.0 ps
at TT, the drop 2.32% on VDD and 1.84% on VSS, 0 router violations, DRC and
LVS clean, mutants 86.7% and 95%, coverage 99.6% and 99.5%.

Own checks
~~~~~~~~~~

On signoff's netlists and SPEF of T35 and P11:

======================================= ========================================== ===============================
Check                                   T35                                        T34
======================================= ========================================== ===============================
Reset assertion at SS                   pass, ``learn_valid`` 431.4 ps of 450,     ``result3_valid`` 433.0 ps;
                                        ``insert_ready`` 444.9 ps of 500,          east pins not checked
                                        ``result3_valid`` 425.5 ps of 550
Flat timing, setup                      +7.2 ps at SS, +197.2 ps at FF (func)      +7.3 ps at SS
Flat timing, hold                       -3.4 ps at SS on 2 paths, +4.2 ps at FF    -4.7 ps at FF on 3 paths
Skew across the hierarchy at SS         103.2 ps over 27,457 flops (fail)          79.2 ps
Scan shift, four-state reset            pass at both levels                        pass
Partition crossings                     pass                                       pass
SLVT share                              3.4% (1,097 of 32,017 cells); partition 0% 2.2%
Rule (c), clock wires off the trunks    184 (top), 64 (partition)                  225, 64
======================================= ========================================== ===============================

Flat hold at FF passes now that the partition's views carry each output's
earliest clock-to-output: T34's misses ran from the partitions' candidate
registers into the holding blocks. The two flat hold misses at SS run from
``lookup1_vip[8]`` and ``lookup1_vip[3]`` into pipe 1's
``intake.input_register``, which signoff passes at +8.1 ps at SS through the
partition's view. The skew check fails because pipe 1's flops are clocked
42.2 ps after those of the other pipes (567.7 to 614.4 ps, against 525.5 to
574.5 ps), from ``insert_stage1.data[5]`` at 511.3 ps to
``pipe1/stage_l2.q[227]`` at 614.4 ps. The repair round put a BUFx4 ahead of
``pipe1/clk`` to meet the top's registers at pipe 1's tap, which its log puts
at 612.3 ps against 591.2 to 607.9 ps at the other taps; with signoff's SPEF
``pipe1/clk`` is reached at 327.9 ps at SS, against 281.9 to 285.6 ps at the
other pipes. Taking that buffer out was weighed and not done: at FF it would
take the hold margin of pipe 1's outputs into ``candidate_block[1].holding``
(+19.1 ps) below zero, since pipe 1's pin is 21 ps late at FF.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` and ``make handoff_check`` ran at both levels. The Liberty
check compares the top's views of T35 on 3,148 port arcs at SS and FF with no
arc more than 2 ps optimistic, once it times outputs and inputs apart, on the
paths that the arc's own clock launches and captures, and sets aside the
ports bounded by a path delay exception (194f81e). Before that it stopped on
``rst_n``'s setup group to ``apb_clk``, which holds a rise constraint only,
and then failed on 43 arcs of paths that no clock arc holds. ``rst_n`` and
``apb_rst_n``, whose paths ``set_max_delay`` bounds, are not compared. The
top's views written by the ``flow/abstract.tcl`` of 2ccbf83, with the latest
clock-to-output alone, fail the same check on 576 early arcs at SS and at FF,
by up to 232.0 ps at SS (``lookup1_ready``) and 106.9 ps at FF, against the
same netlist and SPEF.

The summary of ``make signoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ended in ``make signoff_summary`` with a non-zero status: both
levels give SIGNOFF PASS, and the own checks fail on rule (c) at both levels,
the skew across the hierarchy and flat hold at SS::

    signoff_summary: lookup_pipe passed: SIGNOFF PASS lookup_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff_summary: connection_table passed: SIGNOFF PASS connection_table: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff_summary: clock_skew failed: SKEW FAIL
    signoff_summary: flat_timing_func_SS failed: FLAT FAIL SS
    signoff_summary: flat_timing_shift_SS failed: FLAT FAIL SS
    signoff_summary: handoff_check_connection_table passed: HANDOFF PASS connection_table
    signoff_summary: handoff_check_lookup_pipe passed: HANDOFF PASS lookup_pipe
    signoff_summary: reset_assert passed: RESET PASS SS
    signoff_summary: rules_connection_table failed: RULES FAIL (1 rules with violations, 0 rules not run)
    signoff_summary: rules_lookup_pipe failed: RULES FAIL (1 rules with violations, 0 rules not run)
    signoff_summary: not signed off

Of the 32 own-check logs of the run, 27 passed; the excerpt leaves out 24 of
them, all passed.

A trial on signoff's netlist and SPEF of T35, in OpenSTA with the partition's
views, sized the BUFx4 ahead of ``pipe1/clk`` up in place, without new wire:
a BUFx6f took the pin's arrival from 327.9 to 308.2 ps at SS (slew 90.1 to
63.4 ps) and from 206.1 to 194.8 ps at FF, and a BUFx12f to 298.8 and
191.3 ps. It has not been built: the larger cell needs legalization and a
route of its two nets on the routed top.
