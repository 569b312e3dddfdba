connection_table trial placement
================================

Run T1 took the top through detailed placement with ``make place
LEVEL=connection_table`` at commit f74f514, on the partition's views from
run P2 (LEF, and Liberty per corner from the placed partition with ideal
clocks, so the partition's timing in them is an estimate). The corner is SS
with scan flops, clock gates, 5% derate (10% on the macros) and 30 ps of
setup uncertainty, and clocks are ideal.

Floorplan
---------

The die is 690 x 285 um. The four partitions stand in a row on the south
edge with 10 um channels, which stay free of cells (blockages over them), and
the top routes only on M7 above them. The filter macros and the arbiter sit in
the middle of the north strip above the channel between pipes 1 and 2, and the
learn queue macros in the east column. The picture is
``runs/pictures/connection_table_placed.png``.

Results
-------

===================================== ================
Figure                                T1
===================================== ================
Synthesized own cells                 18,634
Own flops                             6,756
Placed instances, taps included       35,893
Own cell area (um2)                   4,560
Setup WNS (ps)                        -596.4
Setup TNS (ps)                        -13,589
Global route overflow                 0
Use of M4 / M6 / M7, whole die        18.7% / 18.3% / 2.5%
===================================== ================

The failing endpoints all belong to the learn and insert ports::

    queue.macro_block[0].queue_macro.macro/ren_in   920.00 1519.39 -599.39 (VIOLATED)
    queue.read_valid$_SDFF_PN0_/D                   947.01 1532.84 -585.83 (VIOLATED)
    queue.count[6]$_SDFF_PN0_/D                     927.08 1333.39 -406.31 (VIOLATED)
    filter.room_below63$_SDFF_PN1_/D                928.27 1231.33 -303.05 (VIOLATED)
    insert_ready (output)                           470.00  706.16 -236.16 (VIOLATED)
    learn_valid (output)                            420.00  618.52 -198.52 (VIOLATED)

``learn_ready`` arrives 550 ps into the cycle and drove the queue's read
enables through the read-ahead logic, and from there the queue count and the
filter's room test. ``learn_valid`` and ``insert_ready`` were gated by the
one core reset synchronizer, which sits at the north edge beside ``rst_n``,
about 500 um from their pins. Commit 8e94277 puts a skid register behind the
learn output register, so that ``learn_ready`` reaches only registers, and
gives each group of ready and valid pins a reset synchronizer of its own.

The own cell count is 24% over the 15,000 planned. 6,756 of the cells are
flops: the transport and holding registers of four 357-bit candidates, three
320-bit filter stages with their one-hot masks, the 768 word valid bits and
14 counters of 32 bits.

Run T2
------

T2 repeated T1 at commit 8e94277 with the skid register and the port reset
synchronizers (``make place LEVEL=connection_table`` in a build folder of its
own, 4 threads):

===================================== ============ ============
Figure                                T1           T2
===================================== ============ ============
Setup WNS after repair (ps)           -596.4       -432.4
Setup TNS (ps)                        -13,589      -1,648
Failing endpoints                     about 60     9
===================================== ============ ============

The queue's read enables, count and the filter's room test now meet. The nine
failing endpoints are ``insert_ready`` (-432 ps), ``learn_valid`` (-427 ps),
``lookup3_ready``, ``lookup2_ready`` and ``lookup1_ready`` (-262 to -38 ps),
the insert router's held register (-175 ps) and ``pipe3/lookup_enable``
(-51 ps). Every one of the pin paths starts at
``east_reset_sync.stages[1]``::

    0.00 ^ east_reset_sync.stages[1]$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
  846.59 ^ learn_valid (out)
  -426.59   slack (VIOLATED)

Synthesis merged the five port reset synchronizers, which have the same
inputs, into one, so the gating of every ready pin again hangs on one flop.
The next run must keep the five copies apart (a keep attribute on their
stages, checked in the netlist) and place each beside its pins. The router's
held register and ``lookup_enable`` come from registers in the north strip and
need a register stage closer to their loads.

What was not run
----------------

Hold, the FF corner, clock tree, routing, the stitched scan chains and the
north strip's congestion by region were not run. T1 is judged against the
placement goal of WNS no worse than -50 ps and misses it.
