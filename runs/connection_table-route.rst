connection_table placement and clock tree
=========================================

Runs T3 and T4 placed the top and built its clock tree with
``make gds LEVEL=connection_table`` on 8 threads, reading the partition views
that ``make abstract LEVEL=lookup_pipe VIEW_STAGE=finish`` wrote from run P3.
Both are at SS with scan flops, clock gates, 5% derate and 30 ps of
uncertainty.

.. image:: pictures/connection_table_placed.png
   :alt: connection_table after detailed placement, run T3

East handshake
--------------

In run T2 and in three trial placements after it, the flops behind
``insert_ready`` and ``learn_valid``, their reset gate and the logic between
``insert_valid`` and the router's ready flop were placed beside the router's
credit logic, up to 380 um from their pins. The paths came and went by
hundreds of picoseconds from one placement to the next::

    rebuffer14768/Y (BUFx24_ASAP7_75t_L)    67.07  228.50
    _27704_/Y (NOR2x2_ASAP7_75t_L)         531.47  759.97
    insert_ready (out)                             1012.92
                                                   -542.92   slack (VIOLATED)

Commit 75332cb fixes those flops, the east reset synchronizer and the gates
that ``insert_valid`` passes on its way to them in the rows beside the pins
before global placement, and keeps the router's two possible ready outcomes
as nets, so that synthesis leaves ``insert_valid`` as their select. The core
reset is registered once beside each partition and inside the router, because
one synchronizer could not reach the four partitions within their 500 ps reset
budget (-165 ps at ``pipe3``).

=================================== ========== ========== ==========
Figure                              T2         trial      T3
=================================== ========== ========== ==========
Setup WNS after repair (ps)         -432.4     -583.1     -139.6
Setup TNS after repair (ps)         -1,648     -758       -498
Own cells synthesized               19,338     not kept   19,466
=================================== ========== ========== ==========

The trial column is the run with the east flops fixed but the ready logic not
yet kept apart, stopped after its repair stage. After detailed placement T3
reads -132.6 ps and -470 ps. T3's worst paths are the learn queue's count register, whose
bits are spread out (``queue.count[0]`` to ``queue.count[5]``, -132.6 ps), and
the router's reset register, now fixed at the pins, to the transport register
of ``pipe0`` at the west end (-105.8 ps).

North strip
-----------

``make strip LEVEL=connection_table`` routed the placed top of T3 globally with
the routing stage's capacity::

    north strip: y 217.92 to 293.49 um, 75.57 um tall
    widest cut: x 308.9 um, 1497 wires on horizontal layers
    overflowed global-route cells: 0 in the strip, 0 in the die
    M2         1959      280        292    17.4%
    M4         1575        0        734    46.6%
    M6          945      120        471    57.1%
    free       4079                1497    36.7%

Clock tree
----------

The first tree (T4, first try) left the partitions' clock pins to the tree
builder, which balanced them as macros against the top's registers and added
long delay chains. The top's registers came out at 1,112 ps on average and the
partition pins at 1,135 to 1,341 ps, which would have clocked the partitions'
registers up to 430 ps after the top's.

The clock stage now takes the partition pins off before the tree is built,
feeds each from the clock port through a buffer beside its pin and repeaters,
and delays either the top's tree or the partition's feed until the partition's
registers (pin arrival plus the partition's insertion delay of 302.9 ps from
its final clock report) meet the top's. A first version placed a feed's delay
chain at the partition's origin instead of its north-edge clock pin, which
added 218 ps of wire. With the chain at the pin::

    cts: pipe0/clk clocked at 356.4 ps, its registers at about 659.3 ps, the top's at 660.2 ps
    cts: pipe3/clk clocked at 351.0 ps, its registers at about 653.9 ps, the top's at 660.2 ps

The top's own registers still spread from 555 to 898 ps on placement
estimates, so skew across the hierarchy is not met by this tree.

After the tree and its repair (run T4), the top reads setup -455.0 ps
(TNS -71.8 ns) and hold -37.8 ps, with 4,415 hold buffers and 41,735
instances including taps. The worst paths show what the next tree must fix:

* ``scan_in[39]`` to ``apb_slave.hold_data[19]`` (-455 ps): chain 39 holds the
  ``apb_clk`` flops, but every scan port is constrained on ``core_clk``, so its
  input is timed as a crossing against a clock 560 ps earlier.
* ``rst_n`` to the port reset synchronizers (-293 ps against the 1 ns bound),
  across the die to the corner where the east synchronizer is fixed.
* ``learn_ready`` to the learn queue's skid register: the input's minimum delay
  is 0 against the mean clock arrival, the capture flops are clocked later
  than that mean, and hold repair put three HB4 delay cells (110 to 133 ps
  each) on a path with a 450 ps budget. The
partition's insertion delay in its final report (302.9 ps) is not the
latency that signoff gives the partition (444 ps), so the alignment has to be
taken from the same extraction as the views before the top is routed.

Not run
-------

The top has not been routed, streamed or judged by a full ``signoff`` run, so
flat timing, skew across the hierarchy, the top's drop and the scan shift
through the final top netlist are open.
