connection_table placement closure and first route
==================================================

Runs T5 to T10 took the top from synthesis through the clock tree, each on
the partition views that ``flow/abstract.tcl`` wrote from the routed
partition of run P3. Timing is at SS with scan flops, clock gates, 5% derate
and 30 ps of setup uncertainty, with ideal clocks up to placement. Each run
used ``make gds LEVEL=connection_table`` on 8 threads with its own
``LEVEL_DIR``, and runs that were stopped are named as such.

Placement
---------

==== =================================================== ========== ====================================================
Run  Change                                              WNS (ps)   Worst path after detailed placement
==== =================================================== ========== ====================================================
T3   (last record)                                       -132.6     ``queue.count[0]`` to ``queue.count[5]``
T5   router reset register kept, release as a kept net   -298.1     ``queue.count[0]`` to ``queue.count[5]``
T6   release registered (``release_ahead``), c138d13     -251.6     ``learn_ready`` to ``queue.release_ahead``
T7   ``release_ahead`` fixed beside the east pins        -132.7     ``pipe0`` to ``scan_out[1]``
T8   scan pins above partitions, router flops fixed      -146.2     ``router.head_data[40]`` to ``transport_valid[0]``
T10  filter macros facing pin channels (b8e63ad)         -79.9      ``queue.release_ahead`` to ``queue.count[6]``
T11  count's neighbours in registers (cf08b2e)           -69.4      ``pipe0`` to ``router.credit_return[0]``
T12  north strip 95 um                                   -202.2     ``router.transport_valid[0]`` to ``pipe0``, alone
==== =================================================== ========== ====================================================

The learn queue's count paths ran from the count's low bits out to the drain
logic beside the queue macros and back, 500 um each way. A kept net did not
stop synthesis from folding ``count[0]`` into the drain's gates (T5). The
release is now a register computed from the drain's next state, which equals
the release in every cycle, and the count paths left the report from T7 on.
In T6 that register was placed beside the count, 500 um from ``learn_ready``,
so it is fixed beside the east pins with the other flops behind that input.

From T7 the worst paths were the partitions' scan outputs, which crossed
340 um of the strip to the scan ports at the north centre. The scan ports of
chains 8p to 8p+7 now stand above pipe p's own scan pins. Fixing the router's
``transport_valid`` and ``credit_return`` flops above each partition (T8)
only moved the crossing to the router side (-146.2 ps from ``head_data``), so
that change was taken back.

Partition views and extraction
------------------------------

The views that T3 and T4 read had been timed on the extractor's annotation in
the session. On the same routed partition, written out and read back, the same
parasitics give the register clock arrivals that signoff gives:

================================================ ============= =============
Session (run P3 database, SS)                    Mean (ps)     Min to max
================================================ ============= =============
extractor's annotation                           302.9         236.9 to 391.7
written to SPEF and read back                    476.1         407.7 to 542.4
signoff's SPEF, flow constraints                 476.1         407.7 to 542.4
view session, read back, no clock driver         432.1         363.7 to 496.0
================================================ ============= =============

The SS view's ``min_clock_tree_path`` went from 195.7 to 314.2 ps. Setting the
kit's via resistance on the technology made no difference. The finish stage
and the views now read their SPEF back into every corner, and the top aligns
its tree to the register arrival report beside the slow view (432.1 ps).

Clock tree
----------

After the tree, T7 read -236.9 ps and T8 -338.3 ps (hold -40.0 and -41.6 ps).
Three faults showed:

* The tree builder gives the memories and the registers a tree each, rooted
  at ``clkbuf_0_clk`` and ``clkbuf_regs_0_core_clk``. Alignment delayed only
  the first, so the registers under the second stayed about 130 ps early. Every
  root is now delayed.
* The tree reached its leaves from 527 to 831 ps in T8, and delaying every
  leaf to the latest took 3,753 buffers and put the top's registers at 925 ps.
  With 5% early and late derate on 900 ps of separate branches, a register
  pair under the two roots lost about 80 ps (hold -41.6 ps at SS between
  ``transport_key`` and ``hold_record_n``).
* ``learn_ready`` has a 0 ps minimum input delay against the reference
  register, so hold repair put two HB4 cells (250 ps) on the input net that
  every queue output flop shares, and setup then missed by 303 ps.

Global routing
--------------

The tree of T7 routed globally with 22,947 overflows after three rounds
(13,264 on M2, 4,047 on M4), although only 14% of the resources were used.
They lay in the middle of the strip (x 250 to 350 um, y 200 to 275 um), at the
filter macros, and in the channel between pipes 1 and 2. Each filter macro
has all its pins on one edge, and four of the six faced the next macro's back
across the 2.16 um pin-side halo. Run T10 gives each filter macro a 10 um
channel in front of its pins.
