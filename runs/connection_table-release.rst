Top on the final partition views
================================

Run T20 built the top from scan insertion to GDS on 10 threads at commit
cd87383 (RTL of c105210), on the views of run P6 written without the
constraints' output loads. Run P6's database was first rebuilt through its
repair round at the same flow and gave the same netlist, so P6 stands at this
commit (``signoff --record``: SIGNOFF OPEN, 26 groups passed).

Changes against run T19
-----------------------

Run T19 left 66 M5 spacing markers and 12 M5 bend markers at the partitions'
south pins, and 18.8% of IR drop in the rows below pipe 0. The straps of those
rows ended beside the wires into the partitions' pins, and the rails were fed
only at the channels, because nothing joined the M5 straps below a partition
to the grid above. T20 keeps the two rows of port buffers, moves each M5 strap
below a partition into the middle of a gap between two of its south pins, adds
a VDD strap beside each VSS strap (pdngen laid none on the rows' single VDD
rail), and lays a band of M6 bundles along the rows for the M7 bundles to
reach. The four rows above them, up to the partitions, are kept only below
the channels and the east column.

The worst setup paths of T19 ran from the router's transport registers to
pipe 0's ``update_`` pins, 550 um away. Every top register fed by one
partition pin, or driving only partition pins, is now fixed at its pins'
mean x in the strip's first rows before global placement (1,533 registers).

The top had no repair round on its routed database. It now takes the
partition's (``flow/eco.tcl``), with three additions: the partitions' clock
pins are delayed again on extracted timing, the early port registers are
brought back near the mean, and setup is repaired (without buffer removal,
which stopped incremental global routing with GRT-0703 in a trial). On T19's
routed database the clock alignment alone moved the worst setup from
-264.8 ps to -131.0 ps, and the whole round ended at -148.8 ps on 10
endpoints with hold met at +10 ps, before routing again.

Placement and tree
------------------

============================ =================== ===================
Figure                       T19                 T20
============================ =================== ===================
Setup after global placement -445.8 ps           -138.5 ps
Setup after repair, placed   not recorded        +5.8 ps (ideal clocks)
Registers before balancing   439.6 to 783.9 ps   819.4 to 1,243.2 ps
Registers after the tree     689.3 to 830.9 ps   1,088.7 to 1,258.7 ps
Register mean                795.0 ps            1,216.1 ps
Setup after the tree         -137.1 ps           -397.0 ps
Hold after the tree          +7.8 ps             +4.9 ps
Tree stage run time          2,111 s (6 thr.)    1,309 s (10 thr.)
Global route overflow        0                   0
============================ =================== ===================

The tree is 420 ps later than T19's. With the transport registers fixed at
the middle of the strip, the router's head register, which feeds them, was
placed along 300 um of the strip, and its gated clock net reached it through
a signal detour and three long wires: the earliest register, at 819.4 ps, sits
132 ps behind the router's clock gate and 282 ps behind its output. The reset
synchronizers below pipe 0 came last (1,243.2 ps), and the balancing target at
the 99.5% quantile (1,232.9 ps) took every branch up to them. The worst setup
after the tree is the insert port's registers, clocked 131 ps before the mean
that their budget counts from (-397.0 ps from ``insert_valid``), then the
router's head clock gate (-224.3 ps).

Routing and repair round
------------------------

Global routing after the tree ended with no overflow in 141 s, and detailed
routing left 7 violations after its four rounds (T19: 71), none of them at
the partitions' south pins: two M3 spacing markers to the supply in the
strip and five markers on one M2 spot in the logic gap.

The repair round started from setup -462.6 ps and hold -147.5 ps on the
extracted routed top. It moved two leaf buffers back to their registers, put 3
to 6 buffers ahead of each partition's clock pin (the partitions' registers
then at 1,239.7 to 1,259.2 ps against the top's mean of 1,251.2 ps) and 83
ahead of early port registers (343 early by more than 20 ps before, none
after, and 566 late, which the procedure only counts). Setup repair took the
worst from -402.7 ps to -85.9 ps on 16 endpoints, and the hold repairs from
-173.3 ps to +10.0 ps. The round's first attempt kept the global route open
for the changed nets, as the partition does, and its incremental global route
of 8,684 changed nets ran for over 30 minutes without an end. The round now
routes a level with partitions afresh (0 overflow), and detailed routing then
left 104 violations after its four rounds: 22 shorts and 82 spacing, end of
line and cut markers, nearly all on M2 and M3 in the strip's first rows above
pipes 1 and 2 (y 224 to 228 um), where the pinned interface registers and the
router's head register crowd the logic gap's neighbourhood. The first route of
the same placement had left 7 there, so the round's own route needs more
rounds or a route of the changed nets only.

============================ =================== ===================
Flow's own report            T19 (finish)        T20 (finish)
============================ =================== ===================
Setup at SS                  -265.4 ps           -301.8 ps
Registers at SS, extracted   739.4 to 943.7 ps   1,007.0 to 1,407.9 ps
Router violations            71                  104 (22 shorts)
Cells with fill and taps     not recorded        252,369
Repair round run time        none                3,373 s
============================ =================== ===================

Sign-off
--------

``signoff run signoff/connection_table.toml --record`` on T20, at commit
2306238, against T19:

========================== ================================ ================================
Check                      T19                              T20
========================== ================================ ================================
Setup, SS, func            -265.4 ps, 1,066 endpoints       -301.8 ps, 752 endpoints
Hold, FF, func             -80.7 ps, 1,777 endpoints        -72.6 ps, 978 endpoints
Slew over 320 ps           674 pins                         119 pins
Port skew, SS              69.9 ps                          126.3 ps
Clock pin slew, TT         146.1 ps on 118 pins             123.0 ps on 66 pins
LVS shorts                 2                                13
Router violations          71                               104
IR drop, VDD and VSS       18.8% and 15.6%, below pipe 0    12.5% and 8.2%, learn queue macros
Rule (c) clock wires       320                              409
========================== ================================ ================================

The worst setup path runs from the router's pin register to its head
register, which the fixed transport registers drew away from the router, and
the worst hold is a scan hop from the filter into that register. The port skew
now comes from the reset synchronizers below the partitions, which the repair
round cannot bring earlier. The IR hot spot has moved from the rows below
pipe 0, which T20 feeds, to the learn queue's macros in the east column.

What failed or went unchecked
-----------------------------

The run is not a clean-checkout build: its stages ran in the working build
over three commits with the same stage inputs (the repair round's global
route changed at 41c721e before the round that counts). The tree's lateness,
the repair round's route and the east column's grid are the next items; the
interface register fixing helped the partitions' update paths but moved the
worst path into the router, so a transport register stage of its own for the
router's head would be an RTL change, which was not made.
