Integration notes
=================

Andijan-CT is delivered as one hard block, ``connection_table``, with its four
``lookup_pipe`` partitions already placed inside. The chip holds two copies,
each serving four ingress pipes. This page is for you if you place the block in
the chip, route to it and feed it clock, reset, power and test.

Every figure names the run that gave it (``runs/runs.rst``). The hand-off
views are written from the routed databases of run P11 (the partition, built
from synthesis at 2ccbf83) and run T36 (the top, built on P11's views, T35's
route taken from the repair round on at 058310b), both signed off with
``signoff --record`` at 058310b.
Figures named for the earlier runs P10, T34 and T35 were not measured again on P11
and T36. P11 has P10's cell count, area, setup and hold. T36 keeps T35's
placement and pins, and T35 has T34's die,
partition places and IR drop; on its north edge only ``rst_n`` and
``scan_out[39:32]`` stand elsewhere. The filter, queue,
bank and version macros have typical timing views only, so every timing
figure that passes through them is an estimate, and so are power and IR drop.
No release has been made (``signoff/pending`` and the README list what is
open).

Outline and placement
---------------------

========================= ======================= ======================= =====
Item                      ``connection_table``    ``lookup_pipe``         Run
========================= ======================= ======================= =====
Die                       672.912 x 296.64 um     145.296 x 215.04 um     T34, P10
Area                      199,613 um2             31,244.5 um2            T34, P10
Core (placement rows)     (0.864, 1.08) to        (0.864, 1.08) to        T34, P10
                          (672.030, 295.38) um    (144.396, 213.84) um
Orientation in the chip   R0 only
========================= ======================= ======================= =====

Origin grid
~~~~~~~~~~~

Both outlines, and the partitions' origins in the top, are on a grid of
0.144 um in x and 0.96 um in y. The x step is the smallest that holds a whole
number of the vertical M1 and M3 tracks (0.036 um) and M5 tracks (0.048 um),
so the partition's M5 pins sit on the top's tracks in all four copies. The y
step is the smallest that holds a whole number of M4 tracks (0.048 um) and of
M6 groups of five tracks (0.32 um), so the reserved M6 tracks of a partition
continue those of the top across its edge.

In the chip the reserved M7 tracks must line up as well, and they repeat every
0.32 um in x, which 0.144 um does not divide. Place the block's origin on a
multiple of 2.88 um in x and of 0.96 um in y, with the chip using the block's
track definition (below) from its own origin. That keeps the M4 and M5 pins,
the reserved M6 and M7 tracks and the M8 and M9 tracks on the chip's grids.
Place both copies in R0. Flipped east to west, the block's M7 tracks fall
0.016 um off the chip's. Flipped north to south, its M6 tracks fall 0.032 um
off and the wide interfaces face away from the parser.

======== ============ ================= =================== =================
Layer    Direction    Track pitch (um)  First track (um)    Reserved
======== ============ ================= =================== =================
M4       horizontal   0.048             0.012
M5       vertical     0.048             0.012
M6       horizontal   0.064             0.016               0.272 + 0.32 k
M7       vertical     0.064             0.016               0.272 + 0.32 k
M8       horizontal   0.080             0.116
M9       vertical     0.080             0.116
======== ============ ================= =================== =================

The reserved tracks are the fifth of each group of five. The kit setup
(``flow/kit.tcl``) writes four track patterns at 0.32 um on M6 and M7, so the
fifth track exists nowhere in either level's database.

Partitions in the top
~~~~~~~~~~~~~~~~~~~~~

The four partitions stand in a row on the south edge, pipe 0 in the west, all
in R0 with a keep-out of 1.08 um on their west, east and north sides. The two
rows of port buffers lie below them.

========== ===================== =================== =====
Instance   Origin (um)           x extent (um)       Run
========== ===================== =================== =====
``pipe0``  (0.864, 2.880)        0.864 to 146.160    T34
``pipe1``  (156.240, 2.880)      156.240 to 301.536  T34
``pipe2``  (311.472, 2.880)      311.472 to 456.768  T34
``pipe3``  (466.848, 2.880)      466.848 to 612.144  T34
========== ===================== =================== =====

Every partition reaches up to y 217.92 um. The channels between them are
10.080, 9.936 and 10.080 um wide, because each origin is rounded up to the
0.144 um grid from a 10 um step, and they hold no rows. Above the row lies the
north strip (y 217.92 to 296.64 um) with the six filter macros against the
north edge between x 255.4 and 357.6 um. East of pipe 3 lies a column of
60.8 um with the five learn queue macros against the east edge from the north
edge down.

Pins
----

The pin order is the recorded order of the block's ports. Its source is
``constraints/pin_order.tcl``, which lists each edge's ports from west to east
(north and south edges) or from south to north (west edge), every bus with its
bits ascending. The pins stage places from it, ``flow/pins.tcl`` for the
partition and ``flow/connection_table.pins.tcl`` for the top, and stops on any
port that the order leaves out. The tables below give that order with the
placed positions.

Every north and south pin is a 0.024 x 0.192 um rectangle on M5 and every west
pin a 0.192 x 0.024 um rectangle on M4, each centred on a track and touching
the die edge. Neither level has a pin on its east edge.

The top places its pins by these rules:

* A ``lookupN_`` or ``resultN_`` bit takes the x of the matching bit of partition
  ``pipeN``, so each of those wires runs straight up into the partition.
* The learn and insert pins are spread evenly below the east column.
* The APB pins are spread up the west edge beside the north strip.
* ``scan_in`` and ``scan_out`` bits 8p to 8p+7 stand straight above the scan
  pins of partition ``pipeP``. The other north pins are taken from the pin
  order around ``clk``, which stands over the gap between the two groups of
  filter macros.

The partition spreads each edge evenly, with ``clk`` at the centre of the
north edge.

Top, south edge
~~~~~~~~~~~~~~~

From west to east, run T34. Positions are pin centres.

====================== ===== ====== ===== ======================
Port                   Width Dir    Layer x (um)
====================== ===== ====== ===== ======================
``lookup0_valid``      1     in     M5    3.084
``lookup0_key``        296   in     M5    3.468 to 125.724
``lookup0_vip``        10    in     M5    126.156 to 129.852
``lookup0_tag``        12    in     M5    130.284 to 134.844
``lookup0_ready``      1     out    M5    135.228
``result0_valid``      1     out    M5    136.092
``result0_tag``        12    out    M5    136.476 to 141.036
``result0_hit``        1     out    M5    141.468
``result0_version``    6     out    M5    141.900 to 143.964
``lookup1_valid``      1     in     M5    158.460
``lookup1_key``        296   in     M5    158.844 to 281.100
``lookup1_vip``        10    in     M5    281.532 to 285.228
``lookup1_tag``        12    in     M5    285.660 to 290.220
``lookup1_ready``      1     out    M5    290.604
``result1_valid``      1     out    M5    291.468
``result1_tag``        12    out    M5    291.852 to 296.412
``result1_hit``        1     out    M5    296.844
``result1_version``    6     out    M5    297.276 to 299.340
``lookup2_valid``      1     in     M5    313.692
``lookup2_key``        296   in     M5    314.076 to 436.332
``lookup2_vip``        10    in     M5    436.764 to 440.460
``lookup2_tag``        12    in     M5    440.892 to 445.452
``lookup2_ready``      1     out    M5    445.836
``result2_valid``      1     out    M5    446.700
``result2_tag``        12    out    M5    447.084 to 451.644
``result2_hit``        1     out    M5    452.076
``result2_version``    6     out    M5    452.508 to 454.572
``lookup3_valid``      1     in     M5    469.068
``lookup3_key``        296   in     M5    469.452 to 591.708
``lookup3_vip``        10    in     M5    592.140 to 595.836
``lookup3_tag``        12    in     M5    596.268 to 600.828
``lookup3_ready``      1     out    M5    601.212
``result3_valid``      1     out    M5    602.076
``result3_tag``        12    out    M5    602.460 to 607.020
``result3_hit``        1     out    M5    607.452
``result3_version``    6     out    M5    607.884 to 609.948
``learn_valid``        1     out    M5    622.284
``learn_data``         128   out    M5    622.524 to 654.108
``learn_ready``        1     in     M5    654.348
``insert_valid``       1     in     M5    654.636
``insert_data``        64    in     M5    654.876 to 670.524
``insert_ready``       1     out    M5    670.764
====================== ===== ====== ===== ======================

The south edge carries 1,556 pins. A pipe's pins lie 0.384 or 0.432 um apart,
with one step of 0.864 um after ``lookupN_ready`` where the partition's
``lookup_enable`` pin stands above. The learn and insert pins lie 0.240 or
0.288 um apart, and the west pins 0.912 um.

Top, west edge
~~~~~~~~~~~~~~

From south to north, run T34.

====================== ===== ====== ===== ======================
Port                   Width Dir    Layer y (um)
====================== ===== ====== ===== ======================
``apb_clk``            1     in     M4    219.468
``apb_rst_n``          1     in     M4    220.380
``apb_psel``           1     in     M4    221.292
``apb_penable``        1     in     M4    222.204
``apb_pwrite``         1     in     M4    223.116
``apb_paddr``          12    in     M4    224.028 to 234.060
``apb_pwdata``         32    in     M4    234.972 to 263.196
``apb_prdata``         32    out    M4    264.108 to 292.380
``apb_pready``         1     out    M4    293.292
``apb_pslverr``        1     out    M4    294.204
====================== ===== ====== ===== ======================

Top, north edge
~~~~~~~~~~~~~~~

The recorded order of the north edge is ``scan_enable``, ``test_mode``,
``scan_in``, ``clk``, ``rst_n``, ``scan_out``. Chains 0 to 31 are taken out of
it and placed above their partitions, and ``rst_n`` is taken out and placed
just east of the filter macros, where its path to the reset synchronizer of
the east pins is shortest without leaving the other pipes' bounds. From west
to east the edge reads as follows (run T35).

========================== ===== ====== ===== ======================
Port                       Width Dir    Layer x (um)
========================== ===== ====== ===== ======================
``scan_in[7:0]``           8     in     M5    75.996 to 78.972
``scan_out[7:0]``          8     out    M5    79.404 to 82.428
``scan_in[15:8]``          8     in     M5    231.372 to 234.348
``scan_out[15:8]``         8     out    M5    234.780 to 237.804
``scan_enable``            1     in     M5    301.692
``test_mode``              1     in     M5    302.076
``scan_in[39:32]``         8     in     M5    302.508 to 305.292
``clk``                    1     in     M5    306.492
``scan_out[39:32]``        8     out    M5    307.740 to 311.244
``rst_n``                  1     in     M5    363.660
``scan_in[23:16]``         8     in     M5    386.604 to 389.580
``scan_out[23:16]``        8     out    M5    390.012 to 393.036
``scan_in[31:24]``         8     in     M5    541.980 to 544.956
``scan_out[31:24]``        8     out    M5    545.388 to 548.412
========================== ===== ====== ===== ======================

The top has 1,723 signal pins: 1,556 south, 83 west and 84 north.

Partition, south edge
~~~~~~~~~~~~~~~~~~~~~

From west to east in the partition's own coordinates, run P10. In the top each
pin lies straight above the top pin of the same field.

====================== ===== ====== ===== ======================
Port                   Width Dir    Layer x (um)
====================== ===== ====== ===== ======================
``lookup_valid``       1     in     M5    2.220
``lookup_key``         296   in     M5    2.604 to 124.860
``lookup_vip``         10    in     M5    125.292 to 128.988
``lookup_tag``         12    in     M5    129.420 to 133.980
``lookup_ready``       1     out    M5    134.364
``lookup_enable``      1     in     M5    134.796
``result_valid``       1     out    M5    135.228
``result_tag``         12    out    M5    135.612 to 140.172
``result_hit``         1     out    M5    140.604
``result_version``     6     out    M5    141.036 to 143.100
====================== ===== ====== ===== ======================

``lookup_enable`` has no top pin. The top drives it from ``CONTROL`` bit 0
through a register beside the partition.

Partition, north edge
~~~~~~~~~~~~~~~~~~~~~

From west to east, run P10.

============================== ===== ====== ===== ======================
Port                           Width Dir    Layer x (um)
============================== ===== ====== ===== ======================
``candidate_valid``            1     out    M5    2.076
``candidate_key``              296   out    M5    2.268 to 59.676
``candidate_vip``              10    out    M5    59.868 to 61.596
``candidate_version``          6     out    M5    61.836 to 62.796
``candidate_hint``             6     out    M5    62.988 to 63.948
``candidate_position0``        13    out    M5    64.140 to 66.492
``candidate_position1``        13    out    M5    66.684 to 68.988
``candidate_position2``        13    out    M5    69.228 to 71.532
``clk``                        1     in     M5    72.636
``rst_n``                      1     in     M5    73.836
``scan_enable``                1     in     M5    74.268
``test_mode``                  1     in     M5    74.700
``scan_in``                    8     in     M5    75.132 to 78.108
``scan_out``                   8     out    M5    78.540 to 81.564
``update_valid``               1     in     M5    81.948
``update_data``                64    in     M5    82.380 to 109.308
``update_credit``              1     out    M5    109.740
``update_version_valid``       1     in     M5    110.172
``update_version_address``     8     in     M5    110.604 to 113.580
``update_version_data``        64    in     M5    114.012 to 140.940
``stat_lookup``                1     out    M5    141.372
``stat_hit``                   1     out    M5    141.804
``stat_update``                1     out    M5    142.236
``stat_malformed``             1     out    M5    142.668
``stat_clear_done``            1     out    M5    143.100
============================== ===== ====== ===== ======================

The partition has 863 signal pins in P10, 341 south and 522 north.

Layers and routing over the block
---------------------------------

======== =========================================== =============================================== ==========================
Layer    ``lookup_pipe``                             ``connection_table``                            Chip over the block
======== =========================================== =============================================== ==========================
M1, M2   rails, signals from M2                      rails, signals from M2                          nothing
M3, M4   signals                                     signals, west pins on M4                        nothing
M5       signals, clock trunks, pins, straps         signals, pins, straps                           nothing
M6       signals, clock trunks, supply pins          signals, clock trunks, supply bundles           reserved tracks only
M7       not used                                    signals (the only layer over the partitions),   reserved tracks only
                                                     clock trunks, supply bundles
M8, M9   not used                                    supply straps and pins, no signal               supply only
======== =========================================== =============================================== ==========================

Every fifth M6 and M7 track over the whole block is left free for the chip's
routing. ``scripts/rules_report.tcl`` finds no shape of any net, supply
included, on a reserved track of the routed partition (P10) or of the routed
top (T34). P10 has no wire above M6. T34 has no net above M7 and 6,421 um of
signal wire on M7. Route your signals over the block only on the reserved M6
and M7 tracks, and bring only supply on M8 and M9.

Check that the LEF you read leaves the reserved tracks open. The top's
hand-off LEF (T34) obstructs every layer from M1 to M9 over the whole outline,
so a router that reads it as written keeps off the reserved tracks as well.
Route over the block by the rules of this section, not by that LEF's
obstructions. The partition's abstract (P10) obstructs M1 to M6 over the width
of its rows (x 0.864 to 144.396 um) and its full height. That is right inside
the top, because the top routes over a partition on M7 only.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are its M8
and M9 straps.

=========== ======================= ============================================== ===========
Level       Layer                   Shape                                          Run
=========== ======================= ============================================== ===========
both        M1, M2                  0.018 um rails on every row edge
partition   M5                      0.12 um straps, VDD and VSS 0.072 um apart,     P10
                                    a pair every 2.7 um, every rail joined to
                                    each strap of its net that crosses it
partition   M6 (supply pins)        minimum-width wires on the four free tracks    P10
                                    of a 0.32 um group, VDD and VSS in
                                    neighbouring groups, the pair every 5.12 um
                                    (167 VDD and 168 VSS wires across the core)
top         M5                      0.12 um straps, a pair every 5.4 um; below     T34
                                    the partitions each strap stands in a gap
                                    between two south pins, VSS and VDD in
                                    neighbouring gaps
top         M5 over the filter      seven pairs 1.08 um apart on each macro, and   T34
            and queue macros        in a filter channel with one strap of a net
                                    a partner of the other net 0.192 um away
top         M6                      bundles as in the partition, in the north      T34
                                    strip, the channels and the east column, and
                                    one VDD and one VSS group along the port
                                    buffer rows
top         M7                      bundles over the whole core, every 5.12 um,    T34
                                    and every 1.28 um over the partitions and
                                    over the filter and queue macros, joined to
                                    the partitions' M6 pins and to M8
top         M8 (pins)               1.2 um straps, VDD at y = 6.08 + 5 k um (58),  T34
                                    VSS at y = 3.58 + 5 k um (59)
top         M9 (pins)               1.6 um straps, VDD at x = 15.864 + 20 k um     T34
                                    (33), VSS at x = 5.864 + 20 k um (34)
=========== ======================= ============================================== ===========

The M8 straps alternate between the rails every 2.5 um and the M9 straps every
10 um. Both reach the die's edges, the M8 straps from x 0 to 672.912 um and the
M9 straps from y 0 to 296.64 um.

Bumps and IR drop
~~~~~~~~~~~~~~~~~

The IR figures are static drops at the typical corner, with the power of the
``func`` workload and ideal supplies at the feed points. The partition is fed
over all of its M6 supply pins. The top is fed from a bump grid of 40 um for
each rail, written into ``signoff/connection_table.toml`` by
``scripts/bump_sources.tcl`` and read by T34's sign-off. Bump centres are
given from the die origin.

============ ================================= ============== =========
Rail         Bump centres (um)                 Bumps          Points
============ ================================= ============== =========
VDD          x = 6.447 + 40 i, y = 8.23 + 40 j 17 x 8 = 136   680
VSS          x = 26.447 + 40 i,                17 x 7 = 119   595
             y = 28.23 + 40 j
============ ================================= ============== =========

The lattice is centred on the core, so the outer bumps stand as close to the
east and north edges as to the west and south ones. The VSS bumps are offset
by half a pitch in both directions, as on a checkerboard. Each bump is a 16 um
pad and feeds the nearest M9 strap of its rail at five points 3.5 um apart
along the strap. The drops below hold for ideal feeds at these points, so a
chip grid that feeds the straps more sparsely, or through resistance of its
own, adds to them.

========== ============= ============ ============== ===================================== =====
Level      Share         VDD          VSS            Worst place                           Run
========== ============= ============ ============== ===================================== =====
partition  0.5%          0.390%       0.301%         VDD at the clock delay buffer of      P10
                         (2.73 mV)    (2.11 mV)      way 2's bank 1 macro at (91.935,
                                                     211.95) um, VSS at
                                                     ``clkbuf_4_10__f_clk`` at
                                                     (92.124, 166.32) um
top        2.5%          2.316%       1.844%         inside ``pipe0``, VDD at (73.494,     T34
                         (16.2 mV)    (12.9 mV)      109.861) um, VSS at (73.494,
                                                     109.552) um
========== ============= ============ ============== ===================================== =====

The two shares add up to the block's 3% per rail, and both levels meet their
own (the partition's 0.390% and the top's 2.316% on VDD add up to 2.706%). The
top's worst drop lies inside ``pipe0``, where the analysis draws the
partition's current from its M6 supply pins. T34's power is 462.7 mW at the
typical corner on the ``workload`` test, with each partition counted at P10's
86.76 mW. P10's power is 86.76 mW at the typical corner on the ``workload``
test, 68.60 mW of it in its nine macros. The macro powers used are 5 mW per
256 x 128, 3 mW per 256 x 64 and 128 x 64, and 2 mW per 64 x 64 macro.

Clocks
------

=========== =============== =========== =============================== ====================== =====
Clock       Pin             Level       Where                           Frequency              Run
=========== =============== =========== =============================== ====================== =====
core_clk    ``clk``         top         north edge, x 306.492 um, M5    1.0 GHz, 100 MHz in    T34
                                                                        shift
apb_clk     ``apb_clk``     top         west edge, y 219.468 um, M4     100 MHz                T34
core_clk    ``clk``         partition   north edge, x 72.636 um, M5     as the top             P10
=========== =============== =========== =============================== ====================== =====

The two clocks are asynchronous. In the top the partitions' clock pins are at
x 73.500, 228.876, 384.108 and 539.484 um on y 217.92 um.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay of a level is the mean arrival of the clock at its
registers, from its clock pin. The port budgets count from that arrival.

============================================== ============ ============ ============ =====
Figure                                         SS           TT           FF           Run
============================================== ============ ============ ============ =====
Partition registers, view (no driver on        305.9 ps     240.5 ps     203.5 ps     P10
``clk``), 283.8 to 330.5 ps at SS
Partition memories, view                       240.2 ps     184.7 ps     152.1 ps     P10
Partition clock latency (signoff)              331.3 ps     249.6 ps     206.3 ps     P10
Top ``core_clk`` registers, view (no driver    587.3 ps     454.2 ps     382.3 ps     T34
on ``clk``), 540.8 to 628.0 ps at SS
Top ``apb_clk`` registers, view                61.3 ps      46.8 ps      38.9 ps      T34
Top ``core_clk`` registers (signoff)           561.4 ps     433.4 ps     364.4 ps     T34
Top ``apb_clk`` registers (signoff)            78.4 ps      56.4 ps      44.9 ps      T34
============================================== ============ ============ ============ =====

Clock the chip's registers that drive or take the block's ports together with
the block's own, that is at the top's ``core_clk`` insertion delay (561.4 ps
after ``clk`` at SS in T34), and those on the APB at 78.4 ps after
``apb_clk``.

Clock tree of the top
~~~~~~~~~~~~~~~~~~~~~

The top has one clock tree for itself and its partitions. A root buffer beside
``clk`` drives a trunk along the north strip, west and east, with a node above
each partition's clock pin and a buffer every 120 um between nodes. Each node
drives a tap, and each tap drives exactly two loads: the buffer of the wire
down to the partition's clock pin, and the root of the branch of the top's
registers near that partition. A partition's interface registers hang on its
tap, so a path between the partition and the top shares its clock down to the
tap. The root also drives the branch of the strip's middle (the filter and the
arbiter), the trunk's ends drive the branches of the APB block (west) and the
east column, and the learn queue's ten clock pins have a branch of their own.

The four taps get one delay from the port, with a chain above the early ones.
Below each tap the register branch gets a chain that brings its mean to the
top's clock target for that tap, the partition pin's arrival plus the
partition's insertion delay at SS from its view (305.9 ps in P10). The chain
is then centred between the partition's offset to those registers at SS and
at FF, and the tree stage fails when either offset is over 15 ps. The other
branches are brought to the mean of the four targets. The repair round checks
the partition pins once more on the routed tree, and puts buffers ahead of a
pin whose partition is early.

The tree stage of T34 (placement estimates, ``reports/cts_taps.txt`` and the
stage log) clocks the taps at 208.2 ps (pipes 0 and 3) and at 219.0 and
218.3 ps (pipes 1 and 2, behind four BUFx4 each). Its targets at the taps are
573.2 to 584.8 ps, and their mean, the target of the other branches, is
579.2 ps. An offset below is the mean of the partition's registers less the
mean of the top's registers at its tap. The last column is the repair round's
check on the routed tree at SS.

========== ============= ============ ============ ========== ========== ==================
Partition  Top registers Partition    Top          Offset, SS Offset, FF Partition / top,
           at its tap    registers,   registers,                         routed
                         SS           SS
========== ============= ============ ============ ========== ========== ==================
``pipe0``  1,200         568.5 ps     572.3 ps     -3.8 ps    +6.0 ps    574.8 / 573.3 ps
``pipe1``  891           582.2 ps     589.3 ps     -7.1 ps    +8.3 ps    582.1 / 604.0 ps
``pipe2``  1,201         580.2 ps     586.1 ps     -5.9 ps    +9.6 ps    585.8 / 593.2 ps
``pipe3``  1,644         573.0 ps     582.0 ps     -9.0 ps    +9.0 ps    587.4 / 604.9 ps
========== ============= ============ ============ ========== ========== ==================

The worst offset in the tree stage is 9.6 ps against 15 ps, with 10 to 14
BUFx12f below each tap. On the routed tree pipes 1 and 3 lie 21.9 and 17.5 ps
before their top registers, and the repair round put no buffer ahead of a
partition pin. After the final stage the top's ``core_clk`` registers are
clocked at 553.2 to 640.4 ps (mean 599.7 ps), its 26 memory clock pins at
280.5 to 561.0 ps and its ``apb_clk`` registers at 82.4 to 87.9 ps, on the
flow's own extraction at SS (``reports/finish_clock.txt``).

Skew
~~~~

================================================ ============ ============ =====
Figure                                           Measured     Limit        Run
================================================ ============ ============ =====
Across the hierarchy, at SS                      not run      100 ps       T34
(``scripts/clock_skew.tcl``)
Top's own registers, 7,602 (signoff)             79.2 ps                   T34
Port registers from the mean, ``core_clk``,      32.6 ps      50 ps        T34
SS (TT 29.8 ps, FF 28.4 ps, signoff)
Port registers from the mean, ``apb_clk``, SS    2.5 ps       500 ps       T34
(signoff)
Clock pin slew at TT (signoff)                   56.5 ps      60 ps        T34
Partition flops (signoff)                        46.7 ps                   P10
Partition port registers from the mean, SS       22.5 ps      50 ps        P10
(TT 14.3 ps, FF 10.9 ps, signoff)
================================================ ============ ============ =====

The skew across the hierarchy is the project's own check
(``scripts/clock_skew.tcl``). On T34 at SS the core clock reaches all 27,457
flops of the top and its four partitions between 518.8 and 598.0 ps, a spread
of 79.2 ps against the specification's 100 ps. The tap offsets above compare
the mean of each partition's registers with the mean of the top's registers
at its tap: at most 9.6 ps in the tree stage and 21.9 ps on the routed tree
of the repair round.

Port budgets
------------

Each budget is the time that the chip's side of a path may take, counted from
the top's mean ``core_clk`` or ``apb_clk`` register arrival. The
constraints (``constraints/connection_table.func.sdc``) take that reference
from the register whose arrival is nearest the mean.

========================================= ============ ============ ========= =========
Ports (N = 0 to 3)                        Input delay  Output delay Minimum   Clock
========================================= ============ ============ ========= =========
``lookupN_valid``, ``_key``, ``_vip``,    400 ps                    0 ps      core_clk
``_tag``
``lookupN_ready``                                      400 ps       0 ps      core_clk
``resultN_*``                                          450 ps       0 ps      core_clk
``learn_valid``, ``learn_data``                        550 ps       0 ps      core_clk
``learn_ready``                           550 ps                    0 ps      core_clk
``insert_valid``, ``insert_data``         500 ps                    0 ps      core_clk
``insert_ready``                                       500 ps       0 ps      core_clk
``apb_p*``                                4 ns         4 ns         0 ns      apb_clk
``scan_enable``, ``test_mode``,           500 ps       500 ps       0 ps      core_clk
``scan_in/out[38:0]``
``scan_in[39]``, ``scan_out[39]``         500 ps       500 ps       0 ps      apb_clk
``rst_n`` in the shift mode               500 ps                    0 ps      core_clk
``apb_rst_n`` in the shift mode           500 ps                    0 ps      apb_clk
========================================= ============ ============ ========= =========

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.
The clock uncertainty is 30 ps for setup and 10 ps for hold, and the derate is
5% on cells and nets (10% on the typical-only macros).

The budgets of the lookup, result, insert, learn and APB ports are the
specification's. A handshake's ready takes the budget of its stream. The
chip gets most of the cycle because the block keeps these ports next to
registers. A lookup enters the input register of its partition's south band
(stage L0) and a result leaves from that band's output register (L8), both just
above the pins. ``learn_ready`` reaches one flop, the read pointer of the
learn output buffer, and ``insert_ready`` is a register that depends on
``insert_valid`` alone among the inputs.

The partition's budgets are the top's plus 30 ps for the top's wire and port
buffer, because its lookup and result pins stand straight above the top pins.
The north-edge ports face registers of the top across the north strip and get
500 ps.

=================================================== ============ ============
Partition ports                                     Input delay  Output delay
=================================================== ============ ============
``lookup_valid``, ``_key``, ``_vip``, ``_tag``,     430 ps
``lookup_enable``
``lookup_ready``                                                 430 ps
``result_*``                                                     480 ps
``candidate_*``, ``update_credit``, ``stat_*``                   500 ps
``update_valid``, ``update_data``,                  500 ps
``update_version_*``, ``rst_n``
``scan_enable``, ``test_mode``, ``scan_in``,        500 ps       500 ps
``scan_out``
=================================================== ============ ============

In the functional mode the resets are asynchronous inputs. ``rst_n`` and
``apb_rst_n`` reach only the reset synchronizers and the first stages of the
``core_ready`` flag, with at most 1 ns from the pin and no hold check. In the
shift mode ``test_mode`` passes both pins straight to the logic, so the tester
drives them on the shift clock and each is timed as an input of the clock whose
logic it resets. Only their clears of the synchronizers and of the flag's
first stages keep a bound there, of one shift period (10 ns) and no removal
check. Paths between ``core_clk`` and ``apb_clk`` are synchronized crossings
bounded at 1 ns.

T34 meets every top budget in both modes at every corner (signoff). Its worst
setup slack is +7.3 ps at SS, from ``queue.record_released`` to
``queue.count[2]``, and its worst output setup slack +38.4 ps at
``learn_data[27]``. Its worst hold slack is +9.8 ps at FF, from
``pipe1/candidate_key[221]`` into the holding register of
``candidate_block[1]``. P10 meets every partition
budget in both modes at every corner. Its worst setup slack is +18.7 ps at SS,
from ``update_data[42]`` to ``lookup_ready``, and its worst output setup slack
+104.6 ps at ``result_hit``. Its worst hold slack is +11.0 ps at FF, on a scan
hop inside the input register.

Bring-up
--------

After power-up, with both clocks running and ``scan_enable`` and
``test_mode`` at 0, apply both resets for at least their minimum lengths
(40 ns for ``rst_n``, 20 ns for ``apb_rst_n``). Either may be asserted and
released at any time, because both are synchronized inside. Then:

1. Wait until ``CORE_STATE`` bit 0 reads 1 (about 260 core cycles after
   ``rst_n`` rises). Core registers answer with ``PSLVERR`` until then.
2. Write the version table through ``VERSION_ADDRESS``, ``VERSION_DATA_LOW``,
   ``VERSION_DATA_HIGH`` and ``VERSION_WRITE``, one word at a time.
3. Set ``INTERVAL`` if its reset value of 65,536 cycles does not suit, then set
   ``CONTROL`` bits 0 and 1 (lookup and learn enable). ``lookupN_ready``
   follows the lookup enable two core cycles after the core takes the write,
   which is before the APB access completes.
4. Replay the control plane's entries as inserts on the insert stream.

A core reset alone repeats all four steps, because it clears the tables and
every core register. An APB reset alone needs none of them, since it leaves the
core, the tables and the traffic alone, and an access in flight that it cuts
still completes in the core.

The minimum lengths count clock edges. ``rst_n`` must cover four ``apb_clk``
periods, so that the ``core_ready`` flag and the pending APB request are
cleared before the core leaves reset. ``apb_rst_n`` must cover two, so that
both flops of the APB reset synchronizer are cleared in every phase of
``apb_clk``.

``lookupN_ready``, ``insert_ready`` and ``learn_valid`` drop as soon as
``rst_n`` falls, and ``apb_pready`` is low while ``apb_rst_n`` is low, so no
transfer is accepted while the logic behind a port is in reset.

Leaving scan shift needs both resets, because shifting leaves handshakes,
pointers and the clear state random.

Downstream of the results
-------------------------

Results have no ready. A result comes exactly 9 core cycles after its lookup
was accepted, so the stage that reads it must take one result per pipe in
every cycle.

The learn stream carries three beats per record, with the beat number in bits
127 and 126. If a beat 0 arrives where beat 1 or 2 was expected, drop the
record that was begun, because a core reset cut it.

Scan and test
-------------

Every flop is a scan flop. The top has 40 chains, each in one clock domain,
and the partition 8.

======== ================================ ========== ============= ==========
Chains   Where                            Clock      Flops         Run
======== ================================ ========== ============= ==========
0 to 31  through ``pipe0`` to ``pipe3``,  core_clk   623 or 624    T34, P10
         chains 8p to 8p+7 in ``pipeP``
32 to 38 the top's own                    core_clk   1,071 or      T34
                                                     1,072
39       the top's own                    apb_clk    85            T34
======== ================================ ========== ============= ==========

In each partition chains 3 and 7 hold 624 flops and the others 623 (P10).
Among the top's own, chains 33, 35, 37 and 38 hold 1,072 flops and chains 32,
34 and 36 hold 1,071 (T34, ``reports/stitch_chains.txt``). The scan flops have
only an inverted output, so a chain inverts its data exactly when its length
is odd (chains 3, 7, 11 up to 31, and 33, 35, 37 and 38 do not invert).
``scripts/scan_shift.sh`` passes on P10's 8 chains and on T34's 40 chains
with P10's netlist in each partition (27,530 scan flops, all on chains).

Shift with ``scan_enable`` and ``test_mode`` at 1 and both clocks at 100 MHz,
and hold ``rst_n`` and ``apb_rst_n`` high for the whole shift. ``test_mode``
bypasses both reset synchronizers, so a reset pin acts directly on the logic
while it is 1. The clock gates take ``scan_enable`` as their test enable.

The shift SDC of each level holds ``scan_enable`` at 1 on the SE pins of the
level's scan flops rather than at the port, and leaves the clock gates' SE pins
free. A case at the port would reach the gates' SE pins too, and OpenSTA
passes no clock edge through a gate whose SE pin is held at 1, so every
register behind a gate would be left without a clock. The gates' SE pins are
timed from the port instead. At the top the partitions' ``scan_enable`` pins
get no case, so the setup and hold arcs of the partition's view at that pin
stay timed. If you time the block with your own shift constraints, hold the
value at the scan flops in the same way.

In P11 and T36 the shift mode meets its constraints at every corner
(signoff), the top's worst setup slack being +612.9 ps at SS and +5.19 ns on
the path from ``apb_rst_n`` through that bypass to ``apb_pready``.

Hand-off views
--------------

``make handoff LEVEL=lookup_pipe`` and ``make handoff LEVEL=connection_table``
write the hand-off views of a level to ``build/LEVEL/handoff/``. They are
written from the level's routed database ``build/LEVEL/6_final.odb`` and its
GDS as they stand, so build the level with ``make gds`` first. No view is kept
in the repository.

=============================== =====================================================
File                            Content
=============================== =====================================================
``LEVEL.gds``                   layout, a copy of ``6_final.gds``
``LEVEL.lef``                   abstract with pins, and an obstruction on every
                                layer that the level uses
``LEVEL_SS.lib``, ``_TT``,      timing model of the corner
``_FF``
``LEVEL_SS.spef``, ``_TT``,     parasitics extracted from the routed layout
``_FF``
``LEVEL.v``                     netlist without fill, decap and tap cells
``LEVEL_physical.v``            netlist with every cell and the supply connections
``LEVEL_ports.v``               module with the ports alone
``LEVEL.func.sdc``,             constraints of the functional and scan shift modes
``LEVEL.shift.sdc``
``LEVEL_rules.txt``             manufacturability rules report of the routed database
``LEVEL_pins.txt``              every signal pin in pin order, with its edge, layer
                                and centre in um
=============================== =====================================================

The LEF and each corner's timing model are written by ``flow/abstract.tcl``,
one session a corner, as for the partition views that the top is built on.
The models leave out the driving cells of the constraints, so add your own
drivers. They also leave out the derates, which your constraints apply to the
model's arcs. The ASAP7 extraction rules have one
corner, so the three SPEF files hold the same parasitics.

The SDC files are written by OpenROAD from the source constraints, read on the
routed layout with the SS parasitics. Every port delay is given against the
clock pin of the register nearest the mean clock arrival, as a
``-reference_pin``, so the files need nothing outside themselves.

``make handoff_check LEVEL=...`` holds the views to the layout: the LEF to the
GDS, both netlists to the database, and the Liberty arcs to the level's own
timing (``doc/checks.rst``). It also fails when the SDC of either mode leaves
an endpoint of the netlist unconstrained.

==================================== ====================================================================
View                                 Checked against
==================================== ====================================================================
GDS                                  signoff's DRC and LVS of the same database
LEF                                  the GDS, outline and every pin (``make handoff_check``)
Liberty, SS and FF                   the level's own timing, early and late, at every port arc
                                     (``make handoff_check``)
Liberty, TT                          no check of its own
Netlist without physical cells       the routed database less its physical cells (``make handoff_check``)
Netlist with physical cells          the routed database with every cell (``make handoff_check``)
SPEF, one per corner                 no check of its own
SDC, one per mode (func, shift)      the constraints that signoff judged in both modes, and no
                                     unconstrained endpoint on the netlist (``make handoff_check``)
Rules report                         zero violations of each manufacturability rule
Pin table                            the recorded pin order of ``constraints/pin_order.tcl``
==================================== ====================================================================

``make handoff`` and ``make handoff_check`` were run on P11's and T35's final
databases and GDS, the files that their sign-off at 5b105d6 read. The LEF,
netlist, Liberty and unconstrained-endpoint checks pass at both levels; the
Liberty check compares 1,284 port arcs of the partition's views and 3,148 of
the top's at SS and FF, and does not compare ``rst_n`` and ``apb_rst_n``,
whose paths ``set_max_delay`` bounds. The rules report fails rule (c) at both
levels.

LEF against GDS
~~~~~~~~~~~~~~~

The LEF's outline must equal the GDS's boundary, and every pin rectangle of
the LEF must lie on a pin shape of the same layer in the GDS with a label of
that pin's name. The top has 1,723 signal pins and the partition 863. The
top's LEF outline is 672.912 x 296.64 um in T34 and the partition's
145.296 x 215.04 um in P10, both equal to the GDS's bounding box and die area.
In P10 no pin differs from the GDS (1,198 pin rectangles on the partition's
865 pins, supply included).

T34's LEF has 2,275 pin rectangles on 1,725 pins: one on each signal pin, the
184 M8 and M9 supply straps, and a 0.04 um end piece at the die's edge at each
end of every strap (368). Every one of them has its pin shape and label in the
GDS. The DEF reader draws 364 of the end pieces as pin shapes without a label,
so the GDS stage labels each with the name of the strap that holds it (since
2ad6429). The GDS that T34's own stage wrote at 792671a lacked those labels
and failed this check with 728 differences::

    lef: 2275 of 2275 pin rectangles have their pin shape and label in the GDS
    LEF PASS connection_table

Liberty against the level's own timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each output of a Liberty view carries two clock to output groups, the late one
that ``write_timing_model`` writes from the output's latest path and an early
one, marked ``sdf_cond : "early"``, from its earliest path. OpenSTA and
OpenROAD take the smaller for hold and the larger for setup. A tool that keeps
only the first group of a pin and clock sees the late arc alone, which is
optimistic for hold by the spread of the output's launching registers (up to
35.5 ps at SS and 17.1 ps at FF on the partition).

The check times the routed level with its extracted parasitics at SS and FF and
compares every clock arc of the view with it, setup and hold at inputs and
the late and early clock to output at outputs. It fails where the view is
optimistic by more than 2 ps. The TT view is not compared. On P10's and T34's
views it has not been run. Note that the partition's views which the top reads
are written with no driving cell on the inputs, because the top adds its own
port buffers, and that the SS view also gives the register insertion delay
that the top's tree aligns to (305.9 ps in P10).

Netlist against the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist without physical cells must hold the routed database's instances
and connections, less the fill, decap, tap and end cap cells. P10 has 30,429
standard cells without fill and taps. The netlists hold 30,438 instances and
31,987 nets in the partition (P10) and 32,183 instances and 35,879 nets in
the top (T34), the partitions and macros included, equal to their databases.
The netlists with physical cells hold 108,596 instances and 31,989 nets (P10)
and 250,404 instances and 35,881 nets (T34), also equal to the databases.

Parasitics
~~~~~~~~~~

The kit has one set of RC rules for the slow and the fast corner, so the SS,
TT and FF files carry the same parasitics. The three files differ only in the
date in their header, in P10 and in T34.

Constraints and reports
~~~~~~~~~~~~~~~~~~~~~~~

The SDC of each mode is the one that signoff judged. Note that the committed
constraints take their reference register from a procedure of the sign-off
command (``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``), which your tools
will not have. The reference registers in T34's hand-off SDC are
``filter.f2_words_n[17]`` for ``core_clk`` (3,272 port delays) and
``apb_prdata[18]`` for ``apb_clk`` (166) in the functional mode, and
``candidate_block[2].holding.transport_key[76]`` (3,274) and
``apb_prdata[18]`` (168) in the shift mode. In P10's hand-off SDC the
reference register is ``stage_l6.stored[20]`` in the functional mode and
``clear.address[0]`` in the shift mode, each for all 1,724 port delays.

The rules report gives each manufacturability rule with its violation count.
T34's report finds no shape on a reserved track and no padding violation among
its 9,930 cells with five or more signal pins, and it fails rule (c) with 225
clock trunk wires off M6 and M7 outside pin access. P10's report finds no
shape on a reserved track and no padding violation among its 10,455 cells with
five or more signal pins, and it fails rule (c) with 64 clock trunk wires off
M5 and M6 outside pin access.

The pin table lists every signal port with its edge, layer and centre, in the
recorded pin order. It must follow ``constraints/pin_order.tcl`` edge by
edge, with the positions rising along each edge, except on the top's north
edge, where scan chains 0 to 31 stand above their partitions. T34's table has
1,723 pins (1,556 south, 83 west, 84 north) at the positions of the tables
above.
