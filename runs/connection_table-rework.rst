Top floorplan rework
====================

Run T19 built the top from synthesis with the reworked floorplan and the new
learn output stage, on 6 threads, on the partition views of run P5. The tree
stage and global routing were run several times on the same placement while
their causes were found. Each attempt is given below, failed ones too. The
final attempt is on the flow of commit c5b4988 (RTL of c105210).

Floorplan and learn port
------------------------

The filter macros stand against the north edge, and the strip is 77 um, so
the die is 672.912 x 296.64 um (199,611 um2, 2.27 to 1) against the goal of
200,000 um2. The clock, reset and test pins are over the logic gap between the
two groups of filter macros (x 301.7 to 311.3 um). The channels between the
partitions have no rows (2,400 rows and 4,800 end caps and taps taken out), so
no top cell can be legalized into them.

Nets whose pins lie on two sides of a partition are split where their path
turns (``flow/connection_table.detour.tcl``). On T17's placement, 154 nets had
a driver and a load that a straight line joined across a partition. On T19:

============================================ ===========================
Step                                         Figure
============================================ ===========================
Buffers added before placement repair        138, then 5 after repair
Nets crossing after placement                0
Tree buffers lifted to the strip, gathered   24, 13
Clock detours, repeaters on them             10, 14
Signal nets crossing after the tree stage    9 (all vertical, within
                                             1.2 um of a channel edge)
============================================ ===========================

``learn_ready`` now reaches one flop, ``queue.read_pointer``. After the tree
the path into it misses by 39.9 ps, and the learn path is no longer the
top's worst (T17: -246.1 ps from ``learn_ready``).

Tree
----

The first tree of T19 clocked the east column's south end at 1,158 ps against
a mean of 591 ps. The builder's branch buffers, legalized below the
partitions and into the east column, took that corner through three detours
in a row. Repeaters on the detours alone made it worse (1,282 ps). With the
branch buffers lifted to the strip, or gathered to their loads where all lie
in one column, the registers spanned 439.6 to 783.9 ps before balancing.

============================ =================== ===================
Figure after the tree stage  T17                 T19
============================ =================== ===================
Registers at SS              689.7 to 831.0 ps   689.3 to 830.9 ps
Register mean                794.8 ps            795.0 ps
Partition pins fed at        175 to 305 ps       203.0 to 276.5 ps
Setup (placement estimate)   -246.1 ps           -137.1 ps
Hold (placement estimate)    +9.4 ps             +7.8 ps
Tree stage run time          900 s               2,111 s
============================ =================== ===================

The worst setup path after the tree is ``pipe0/update_credit`` to
``router.credit_return[0]`` (-137.1 ps). The partition's output leaves 693 ps
after its clock pin, and the register sits in the router at the east column's
south end, about 800 um of wire away. The register belongs beside pipe 0's
pin, with the full cycle after it to reach the router. It was not moved in
this run.

Global route
------------

===================================================== ==========================
Attempt                                               Overflow
===================================================== ==========================
Every clock net on M6 and M7, 10 rounds               1,550 (M6 982, M7 563),
                                                      stopped by GRT-0232
Clock nets on every layer, 10 rounds                  4 (M4)
Same, 30 rounds                                       2 (M4)
No macro extension, 10 rounds (final)                 0, in 112 s
===================================================== ==========================

The last overflows were single M4 wires in the gcell row just below a
partition, where the two-gcell macro extension left no capacity. Once routed,
the guides of the 662 clock nets above the leaves were lifted to M6 and M7
(3,543 guides). ``scripts/partition_crossings.tcl`` passes on the final global
route (34,592 nets with guides, none through a partition below M7), and fails
on a copy of that database with one M4 guide laid across pipe 3.

The repair that followed global routing made no progress in 12 minutes
(``repair_design`` under incremental routing), and its estimate still had the
clock trunks on M2 to M4: setup -440.3 ps and hold -137.6 ps, against -137.1
and +7.8 ps after the tree. The top therefore goes to detailed routing as
placed, and its misses are judged by signoff on extracted parasitics.

Pictures
--------

``runs/pictures/connection_table_placed.png`` is T19's placement, and
``runs/pictures/connection_table_tree_congestion.png`` the estimated
congestion (RUDY) of its tree database, written by
``scripts/congestion_picture.tcl``. The same picture of T17's tree database
could not be made, because that database was overwritten by this run.

Detailed route, fill and GDS
----------------------------

The first detailed route (6 threads, up to 64 rounds) reached 66 violations,
all M5 spacing, by its fourth round (14,546, 1,652, 71, 69) and then spent
five minutes a round in stubborn-tile rounds without a change, so it was
stopped after 65 minutes. The top's detailed route now stops after four rounds
(``DETAIL_ROUTE_ITERATIONS``). The second run, on 14 threads from the
command line, gave the same counts in 26 minutes and ended with 71
violations: 66 M5 spacing markers at y 2.72 to 2.77 um, just below the
partitions' south edge where the top's wires meet the partitions' lookup and
result pins, 2 shorts, one M3 spacing and two V3 cut spacing markers.

Its first final netlist held 764 wires named like instances, because the
detour and chain buffers were inserted with one name for the buffer and its
net, and yosys refused it in signoff's gate-level simulation. The finish stage
now renames such nets before it writes the netlist.

The flow's own report on the extracted top gives setup -301.1 ps and hold
-105.8 ps, with the registers clocked at 680.7 to 910.1 ps (mean 798.0 ps).

Signoff
-------

``signoff run signoff/connection_table.toml --record`` judged T19 in both
modes, and its figures are in ``runs/signoff.csv``. The open items now name
each failing check.

==================== ====================================================
Check                T19
==================== ====================================================
Setup at SS          -265.4 ps, 1,066 of 17,018 endpoints
                     (``router.transport_valid[0]`` to
                     ``pipe0/update_valid``), -61.55 ns in all
Hold                 -41.9 ps at SS, -80.7 ps at FF (1,777 endpoints,
                     the candidates' holding registers)
Output setup         -16.7 ps on ``learn_data[126]`` (3 endpoints)
Slew                 674 pins over 320 ps at SS, worst 2.803 ns at
                     ``apb_reset_sync.stages[0]``
Clocks               port skew 69.9 ps against 50 ps, clock pin slew
                     146.1 ps at TT against 60 ps on 118 pins
Routing, LVS         71 markers (66 M5 spacing to VSS at the partitions'
                     south pins), 2 shorts
IR drop              18.829% on VDD, 15.615% on VSS (separate run, below)
Structure            3 unread APB inputs, now listed with a reason
==================== ====================================================

Equivalence, gate-level simulation, bench, coverage, mutants, crossings,
placement, grid, power, macros, sdc, constraints and exceptions passed.

The IR check could not run in the recorded run: 19 bump points lay past the
ends of the M9 straps, which stop 14 um short of the core's south edge on the
new die. ``scripts/bump_sources.tcl`` now clamps each point to its strap, and
a separate ``signoff run --only structure,ir`` gave the drop above, worst at a
port buffer in the rows below pipe 0 whose rails reach the grid only at their
ends.

The project's own checks on T19, with P5's partitions:

===================== ==================================================
Script                Result
===================== ==================================================
scan_shift            SCAN PASS, 40 chains through the final netlists
fourstate_reset       FOURSTATE PASS on the final netlists
slvt_share            SLVT PASS, 0 of 30,884 cells
rules_report          RULES FAIL, (a) and (b) clean, (c) 320 clock wires
                      off M6 and M7
partition_crossings   CROSSINGS PASS on the global route
flat_timing           FLAT FAIL: SS setup -311.2 ps, hold -41.9 ps;
                      FF setup +61.3 ps, hold -80.7 ps
clock_skew            SKEW FAIL, 212.1 ps over 26,855 flops at SS
===================== ==================================================

The recorded run ended in SIGNOFF FAIL with 20 groups passed. DRC ran on 408
of the die's 2,040 windows and found 12 M5.AUX.3 markers ('M5 may not bend')
at y 4.37 um, on the top's wires into the partitions' south pins. The levels
check failed because the partition's signoff report (P5) is older than the
learn queue's RTL change. Antennas are not judged in this kit. ``make
signoff`` has not been run to its end from a clean checkout.
