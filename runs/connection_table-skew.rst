connection_table: the partitions' clock pins within the skew budget
===================================================================

Run T36 takes run T35's routed top (``5_2_routed``, built at 8c8b0b9 from the
pins stage on P11's views) through the repair round and every later stage
again at 058310b, whose repair round bounds its clocking of the partitions.
Timing is at SS with 30 ps of setup uncertainty unless named.

The fault in T35
----------------

``make signoff`` at 5b105d6 (``runs/connection_table-checks.rst``) gave the
skew across the hierarchy 103.2 ps at SS against 100 ps, pipe 1's flops
42.2 ps after the other pipes', and flat hold at SS -3.4 ps on two paths from
``lookup1_vip`` into ``pipe1/intake.input_register``. The repair round had
laid a BUFx4 ahead of ``pipe1/clk`` to bring pipe 1's registers to the top's
registers at its tap (612.3 ps on the flow's extraction, against 591.2 to
607.9 ps at the other taps), with nothing holding the result to the skew
across the hierarchy or to the transition at the pin: 83.9 ps in the flow,
90.1 ps with signoff's SPEF. The partition's views give its insertion delay
as one figure, written with no driver on the clock port, so the flat timing
clocked pipe 1's registers later than its view did.

The mend (058310b)
------------------

``flow/eco.tcl`` now tries each size of ``CLOCK_BUFFERS`` for each buffer
ahead of a partition's clock pin and keeps the one nearest the tap whose pin
transition stays within ``PARTITION_CLOCK_SLEW_PS`` (50 ps) and whose
registers, from the view's earliest to its latest, keep the spread across the
level and the partitions aligned so far within ``CLOCK_SKEW_BUDGET_PS``
(85 ps on the flow's extraction). A buffer that no size makes better than the
pin without it comes out again, and the stage fails if a pin's transition or
the spread ends outside its bound. Both guards were seen failing on T35's
routed database, in a session that ran the round up to the alignment: with a
bound of 40 ps on ``pipe0/clk`` (42.6 ps) and with a budget of 60 ps (the
top's own registers 68.5 ps apart).

The round's log on T35's routed database::

    eco: the top's registers at 560.7 to 629.2 ps, the partition's view 283.8 to 330.5 ps after its pin
    eco: BUFx4_ASAP7_75t_SL ahead of pipe1/clk: clocked at 320.4 ps, 14.0 ps from its tap, transition 83.9 ps, 5.3 ps over the skew budget
    eco: BUFx8_ASAP7_75t_SL ahead of pipe1/clk: clocked at 303.0 ps, 3.5 ps from its tap, transition 47.7 ps, -12.2 ps over the skew budget
    eco: BUFx12f_ASAP7_75t_SL ahead of pipe1/clk: clocked at 291.9 ps, 14.6 ps from its tap, transition 34.1 ps, -16.5 ps over the skew budget
    eco: 1 buffers ahead of pipe1/clk, clocked at 303.0 ps with a transition of 47.7 ps, its registers at about 608.9 ps, the top's at 612.3 ps
    eco: registers across the hierarchy at about 560.7 to 633.5 ps, 72.8 ps apart against a budget of 85.0 ps

No buffer went ahead of the other three pins, whose transitions are 41.3 to
43.1 ps.

Run T36
-------

``make gds LEVEL=connection_table`` at 058310b on 12 threads: repair round
1,864 s, touch-up round 107 s and its route 2,069 s (a second attempt after
DRT-1231 on ``filter.f1_record[158]``), SLVT swap 39 s, final stage 65 s.
Every route ended with no violation.

============================== ============ ============ ==============================================
Stage                          T36 (ps)     T35 (ps)     Worst path in T36
============================== ============ ============ ==============================================
Repair round                   -113.1       -142.9
Touch-up, extracted            -103.6       -113.9       ``arbiter.part_select[1]`` to ``filter.f1_record[39]``
SLVT swap (319 cells)          +17.1        +16.9
============================== ============ ============ ==============================================

The eco.tcl change made the partition's repair round stale as well, though
its code path for a level without partitions is unchanged. ``make signoff``
ran P11's repair round, final stage, GDS and views again at 058310b on the
same 12 threads: ``5_3_eco.odb``, ``6_final.odb``, ``6_final.v`` and
``6_final.def`` came out byte for byte as before, and the SPEF and GDS differ
only in their date stamps, so the top's stages did not run again.

Sign-off
~~~~~~~~

``make signoff`` at 058310b, started 21:37 UTC on 2026-12-28:

* Partition, P11: SIGNOFF PASS, 28 groups passed, setup +18.7 ps at SS, hold
  +11.0 ps at FF, 23,124 timed endpoints.
* Top, T36: SIGNOFF PASS, 29 groups passed, setup +17.1 ps at SS
  (``arbiter.part_select[5]`` to ``filter.f1_record[223]``), hold +9.7 ps at
  FF (``candidate_block[1].holding``), hold through pipe 1's view at SS
  +29.7 ps (``lookup1_vip[8]``; T35 +8.1 ps); shift setup +612.9 ps at SS and
  +5.19 ns from ``apb_rst_n`` to ``apb_pready``; port skew 19.0 ps at SS,
  19.8 ps at TT and 23.0 ps at FF (func); clock pin slew 53.9 ps at TT; the
  drop 2.32% on VDD and 1.84% on VSS; 31,944 placed cells; 37,192 timed
  endpoints; DRC, LVS and routing clean.

Own checks, on signoff's netlists and SPEF:

======================================= ========================================== ===============================
Check                                   T36                                        T35
======================================= ========================================== ===============================
Skew across the hierarchy at SS         73.9 ps over 27,457 flops (pass)           103.2 ps (fail)
Pipe 1's flops at SS                    546.8 to 593.5 ps                          567.7 to 614.4 ps
Flat timing, setup                      +13.2 ps at SS, +193.5 ps at FF (func)     +7.2 ps, +197.2 ps
Flat timing, hold                       +14.5 ps at SS, +1.7 ps at FF, both modes  -3.4 ps at SS, +4.2 ps at FF
Reset assertion at SS                   ``learn_valid`` 417.7 ps of 450,           431.4, 444.9 and 425.5 ps
                                        ``insert_ready`` 431.4 ps of 500,
                                        ``result3_valid`` 411.1 ps of 550
SLVT share                              3.4% (1,075 of 31,944)                     3.4% (1,097 of 32,017)
Rule (c), clock wires off the trunks    210 (top), 64 (partition)                  184, 64
Scan shift, four-state, crossings       pass                                       pass
Hand-off checks, both levels            pass (top's Liberty 3,148 arcs)            pass
======================================= ========================================== ===============================

The worst flat hold at FF, +1.7 ps, runs from ``lookup1_key[42]`` into
``pipe1/intake.input_register``: the margin that was +4.2 ps there in T35 is
thin, and signoff, which times the same paths through the partition's view,
gives its worst hold at FF as +9.7 ps elsewhere.

``make signoff_summary``::

    signoff_summary: lookup_pipe passed: SIGNOFF PASS lookup_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff_summary: connection_table passed: SIGNOFF PASS connection_table: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff_summary: clock_skew passed: SKEW PASS
    signoff_summary: flat_timing_func_FF passed: FLAT PASS FF
    signoff_summary: flat_timing_func_SS passed: FLAT PASS SS
    signoff_summary: flat_timing_shift_FF passed: FLAT PASS FF
    signoff_summary: flat_timing_shift_SS passed: FLAT PASS SS
    signoff_summary: reset_assert passed: RESET PASS SS
    signoff_summary: rules_connection_table failed: RULES FAIL (1 rules with violations, 0 rules not run)
    signoff_summary: rules_lookup_pipe failed: RULES FAIL (1 rules with violations, 0 rules not run)
    signoff_summary: not signed off

Of the 32 own-check logs, 30 passed; the excerpt leaves out 24 of them, all
passed. The make process that ran ``make signoff`` stopped after the last
hand-off check had written its verdict and before its summary, so the summary
above is ``make signoff_summary`` run by itself on the same folders.
