Own checks
==========

Fifteen scripts in ``scripts/`` cover what ``signoff`` does not judge at Andijan-CT's
two levels: X on control outputs after reset, scan shift, the three
manufacturability rules, bends in the supply grid, the SLVT share, the
partition's utilization, top nets routed through a partition, timing and
clock skew across the hierarchy, the reset assertion at the ready and valid pins, the hand-off
views against the layout that they describe, and unconstrained endpoints in
the hand-off constraints of each mode.
Each prints its progress, ends with
one PASS or FAIL line and exits non-zero on a failure. A script that cannot
run its tool, read its input or parse a result fails. Scratch files go to
``build/checks/``.

========================= ================================================================= ===============================
Script                    Run it as                                                         Last line
========================= ================================================================= ===============================
``fourstate_reset``       ``scripts/fourstate_reset.sh LEVEL [NETLIST...]``                 ``FOURSTATE PASS LEVEL``
``scan_shift``            ``scripts/scan_shift.sh LEVEL NETLIST...``                        ``SCAN PASS LEVEL``
``rules_report``          ``DATABASE=X.odb openroad -exit scripts/rules_report.tcl``        ``RULES PASS``
``supply_bends``          ``DATABASE=X.odb openroad -exit scripts/supply_bends.tcl``        ``BENDS PASS``
``slvt_share``            ``DATABASE=X.odb openroad -exit scripts/slvt_share.tcl``          ``SLVT PASS``
``utilization``           ``DATABASE=X.odb openroad -exit scripts/utilization.tcl``         ``UTILIZATION PASS``
``partition_crossings``   ``DATABASE=X.odb openroad -exit scripts/partition_crossings.tcl`` ``CROSSINGS PASS``
``flat_timing``           ``CORNER=SS sta -exit scripts/flat_timing.tcl``                   ``FLAT PASS CORNER``
``clock_skew``            ``sta -exit scripts/clock_skew.tcl``                              ``SKEW PASS``
``reset_assert``          ``sta -exit scripts/reset_assert.tcl``                            ``RESET PASS CORNER``
``reset_estimate``        ``DATABASE=X.odb openroad -exit scripts/reset_estimate.tcl``      ``RESET_ESTIMATE PASS``
``lef_gds``               ``$PYTHON_EXE scripts/lef_gds.py LEF GDS``                        ``LEF PASS LEVEL``
``netlist_database``      ``scripts/netlist_database.sh LEVEL NETLIST X.odb [physical]``    ``NETLIST PASS LEVEL NETLIST``
``liberty_timing``        ``CORNER=SS sta -exit scripts/liberty_timing.tcl``                ``LIBERTY PASS LEVEL CORNER``
``constrained_endpoints`` ``sta -exit scripts/constrained_endpoints.tcl``                   ``CONSTRAINED PASS LEVEL MODE``
========================= ================================================================= ===============================

``LEVEL`` is ``connection_table`` or ``lookup_pipe``, and ``MODE`` is ``func``
or ``shift``.

``make signoff`` runs the own checks after both levels' ``signoff run`` and
logs each to ``build/checks/`` (the hand-off checks through ``make
handoff_check``), without stopping at a failure. It then runs ``make
signoff_summary``, which prints the last line of each level's ``signoff`` log
and of every log in ``build/checks/``, and exits non-zero unless both levels
end in ``SIGNOFF PASS`` and every log ends in a ``PASS`` verdict line. A log
that ends in anything else fails, so a check that crashed or a ``make`` error
counts as a failure. You can judge the logs of another run with ``make
signoff_summary SIGNOFF_DIR=... CHECK_DIR=...``.

Reset in four states
--------------------

``fourstate_reset.sh`` compiles ``scripts/fourstate_LEVEL.sv`` with Icarus
(``iverilog -g2012``) and runs it. Without a netlist it reads ``rtl/*.v`` and
``macros/*.v``. With one or more netlists it reads those instead, and takes from
``rtl/`` every module that they lack (a top netlist without the partition's
netlist gets the partition's RTL). The ASAP7 cell models are read where the
platform keeps them (``$FLOW_HOME/platforms/asap7/verilog/stdcell``).

Every input except the clocks, the resets, ``scan_enable`` and ``test_mode`` is
X from time 0. The two test inputs are held at 0 for the whole run, as they are
in functional operation. At the top, ``rst_n`` is low for 40 ns and
``apb_rst_n`` for the last 20 ns of that time, so both end together at their
minimum lengths. At the partition, ``rst_n`` is low for 40 core cycles and
changes just after a rising edge, as the top's synchronized reset does. When the
reset ends, every valid and select input goes to 0, ``learn_ready`` to 1, and
data inputs stay X (``scan_in`` included). The partition's
``lookup_enable`` is driven 1, so that ``lookup_ready`` rises when the clear
ends. The harness then samples these outputs in the middle of each of the next
300 core cycles:

=============== =================================================================
Level           Control outputs
=============== =================================================================
top             ``lookupN_ready``, ``resultN_valid``, ``resultN_hit``,
                ``learn_valid``, ``insert_ready``, ``apb_pready``, ``apb_pslverr``
partition       ``lookup_ready``, ``result_valid``, ``result_hit``,
                ``candidate_valid``, ``update_credit``, every ``stat_`` output
=============== =================================================================

The check passes when all 300 samples were taken and no sample is X or Z. Read
data of a bank macro that is not enabled is X by its model, and that X may
reach data outputs but never a control output.

Note that a reset acts in a netlist only while ``scan_enable`` is 0, because
the reset value of a scan flop enters through its D input. With ``scan_enable``
X during reset, every ``SDFH`` flop takes X unless its D and SI are known and
equal, and the state that only reset sets stays X after the release. The
partition's routed netlist failed that way with 1,541 unknown values
(``lookup_ready``, ``update_credit``, ``stat_update``, ``stat_malformed`` and
``stat_clear_done`` in every cycle), while the RTL passed, because the RTL uses
``scan_enable`` only as the clock gates' test enable.

The check was seen to fail on a copy of the partition's routed netlist in which
the reset was cut from the D input of the ``stat_clear_done`` flop
(``stat_clear_done`` and ``lookup_ready`` X, 599 unknown values). A run takes
under 3 s on RTL, about 15 s on the partition's routed netlist, and about 70 s
on the top's synthesized netlist with the partition's routed one.

Scan shift
----------

``scan_shift.sh`` needs the stitched netlist of the level, plus the partition's
netlist when you give the top's, because the top's chains 0 to 31 run through
the partitions. The chains are stitched in ``3_4_stitched.odb`` (``make
stitch``), and you write its netlist with ``write_verilog``. The stage lists
each chain with its clock, length, end flops and wire estimate in
``build/LEVEL/reports/stitch_chains.txt``.

Yosys flattens the netlists, and the script traces each chain
from ``scan_in[k]`` through the SI and QN pins of the scan flops, and through
any buffer or inverter, to ``scan_out[k]``. Every SDFH flop inverts, because it
has only QN, so a chain inverts when its flops and inverters together are odd.
Tracing fails when a chain forks, loops, ends anywhere but ``scan_out[k]`` or
holds no flop, or when a scan flop is on no chain.

Each chain is then held to the specification's chain rules. Tracing also fails
when a chain holds more than 1,000 flops (1,100 at the top), when its flops'
clocks, traced through buffers, inverters and clock gates to an input port, differ in port or edge,
or when its last flop is a synchronizer's first stage (an instance named
``stages[0]``). The harness runs every clock from one source, so it could not
see a chain that mixes clocks. Each of these three rules was seen to fail on an
altered copy of the stitched netlists: an APB chain flop moved to ``clk``, the
last flop of chain 32 renamed to a first stage, and the partition's chains 0
and 1 joined into one of 1,246 flops.

The generated harness holds ``scan_enable``, ``test_mode`` and both resets at 1,
runs every clock at 100 MHz and shifts a pseudo-random pattern into every
chain for the longest chain's length plus 128 cycles. A chain passes when each
output bit, from its length on, equals the input bit of exactly that many
cycles earlier, inverted as traced, with at least 128 bits compared. The check
passes when every chain passes.

Scratch files go to ``build/checks/scan_LEVEL``, or to the folder that
``SCAN_WORK_DIR`` names, so that two runs of one level can go side by side.

The platform models only its RVT cells, so the scripts generate wrappers in
``build/checks/`` for the LVT and SLVT names, both with the steps in
``scripts/cell_models.sh``. In both netlist simulations every
flop and latch of a run-time copy of the netlist gets a 10 ps output delay.
Without it, a flop behind a deep clock buffer chain in a zero-delay
simulation samples the value that its predecessor launched on the same edge.

Top nets through a partition
----------------------------

``partition_crossings.tcl`` reads the top's database after global routing
(``build/connection_table/5_1_grouted.odb``) and judges every guide of every
signal and clock net. A guide below M7 that overlaps a ``lookup_pipe``
outline shrunk by one gcell fails, unless it lies within a gcell of one of
that net's own pins on the partition. It fails when the database has no
partition, no global-route grid or no guides, and lists the first 20 nets
that cross.

Manufacturability rules
-----------------------

``rules_report.tcl`` reads the database named by ``DATABASE`` and reports each
rule of the specification with its violation count. The clock trunk layers are
M5 and M6 in ``lookup_pipe`` and M6 and M7 in ``connection_table``.

Reserved tracks
  The M6 (horizontal) and M7 (vertical) track grids of the database must each
  hold four patterns at five times the layer pitch. The missing fifth offset is
  the reserved track. A wire or via box of any net, supply included, fails when
  it overlaps a minimum-width wire centred on a reserved track. Supply shapes
  are counted apart from signal and clock shapes.

Padding
  Every placed instance of a master with five or more signal pins needs one
  free site on each side in its row. Any standard cell within that site is a
  violation, taps included, except fill and decap cells (``CORE SPACER``),
  which only fill gaps. On a placement whose cells lie off the rows (a global
  placement), the rule is not run.

Clock trunk layers
  Clock nets are traced from the clock ports of the level's design file through
  buffers, inverters and clock gates. A net with any other load (a register,
  macro or partition clock pin, or a port) is a leaf net and is not judged. On
  the other nets every wire segment must lie on the two trunk layers. Vias are
  allowed anywhere. A segment on a layer below the trunk layers is pin access,
  and is allowed, when it lies within 1 um of the outline of a cell that has a
  pin on the net, or of the clock port's own pin, whose layer the pin
  placement sets (``clk`` on M5 and ``apb_clk`` on M4 at the top). A segment on
  any other layer fails.

The database is routed when any signal net has wiring. On a placed database
rules (a) and (c) print "not routed" and count as not run, so the script
fails. With ``RULES_PLACED=1`` only rule (b) is judged and the output says so.
``TRUNK_LAYERS`` and ``CLOCK_PORTS`` set the layers and clock ports of a
database whose design is neither level.

The script passes when every rule ran and has zero violations.

Arbiter retiming
----------------

``arbiter_equiv.sh`` compares the arbiter's registered grant with the arbiter
of an older commit (e11037d unless named), which ranks the holding blocks'
full flags in the cycle itself. Each arbiter is driven by its own copy of the
holding blocks' full flag update, which the script first finds unchanged in
``rtl/table_candidate_holding.v``, and Yosys proves their grants, grant valid
and selected candidates equal for 12 cycles from reset. The proof is bounded
and takes about four minutes. It was seen to fail on an arbiter whose next
full flags leave out the arriving candidates (``ARBITER_FILE`` names such a
file).

Supply bends
------------

``supply_bends.tcl`` takes the VDD and VSS special wires of the database on one
layer (``BEND_LAYER``, M5 unless set), together with each via's enclosure on
that layer, and ``BEND_WINDOW`` (four numbers in um) can narrow it to a window.
Every shape that another shape of its net holds is set aside. Each remaining
pair of one net that touches or overlaps without sharing both edges across
the join, so that the two do not form one rectangle, is listed as a bend, and
the script fails on any bend, on a missing database or layer, and on a window
without supply shapes. A top's database holds only the partitions' abstracts,
so run the script on the partition's database as well. A shape covered only by
two others together is listed although it makes no bend. On run T26 it found
no bend in the top's grid and six in the partition's ``2_6_pdn.odb`` and
``6_final.odb``, where the 24 nm wide M5 enclosures of the M5 to M6 vias hang
27 nm below the feet of six VDD straps (x 31.09 to 44.60 um, y 1.49 um). Every
pipe carries the six. Placed with pipes 0 and 1 they give exactly the 22
M5.AUX.3 markers of the top's sign-off in that run, which reported none at
pipes 2 and 3 and none in the partition's own run. The script passes on the
partition's grid that ``flow/bundles.tcl`` now builds without those vias.

SLVT share
----------

``slvt_share.tcl`` counts the standard cells of the database named by
``DATABASE``, leaving out fill, decap, tap and end cap cells, and the share of
them whose master ends in ``_SL``. It passes when that share is at most 35%.
It also prints the utilization (cells, taps and macros over the core area)
against ``CORE_UTILIZATION`` in ``flow/DESIGN.mk``, which is not judged.

Utilization
-----------

``utilization.tcl`` reads the partition's routed database named by
``DATABASE`` and adds up the area of the macros and of every standard cell
except fill, decap, tap and end cap cells. It passes when that area is at most
65% of the core, the routed ceiling that the specification sets. A
database of another design fails, and so does one with an unplaced instance.
On a database without signal wiring the script notes that the figure is the
placed one.

The check was seen to fail on the top's placed database, which holds another
design, and, with the limit then set at the 52% start, on the partition's
placed database (52.9%).

Cells by kind
-------------

``cell_kinds.tcl`` sorts the standard cells of the database named by
``DATABASE`` into kinds by the names that the flow's stages give them and by
their masters: synthesized logic, flops, clock gates, clock buffers, hold
cells, repair buffers, port buffers, detour buffers, scan buffers and tie
cells. Fill, decap, tap and end cap cells and the macros are counted apart. It
reports figures only, and fails when the database can't be read or holds no
standard cell (seen on a missing file).

On the final databases of run P6 and run T20 it gives:

============== ============ =================
Kind           P6           T20 (own cells)
============== ============ =================
Logic          17,241       12,020
Flops          4,986        7,000
Clock gates    29           9
Clock buffers  577          1,038
Hold cells     4,870        7,144
Repair buffers 2,514        5,787
Port buffers   811          1,638
Detour buffers 0            261
Scan buffers   16           16
Tie cells      161          326
Total          31,205       35,239
============== ============ =================

Flat timing
-----------

``signoff`` times each level alone, and times the top through the partition's
Liberty view, so none of its runs sees a path across a partition boundary with
both ends in their own layout. ``flat_timing.tcl`` times the whole design as one
netlist in OpenSTA, one corner a run. It links the top's netlist with the
partition's, so that ``pipe0`` to ``pipe3`` are four copies of ``lookup_pipe``,
reads the top's parasitics and then the partition's once for each copy
(``read_spef -path pipeN``), and reads the top's functional constraints with
propagated clocks. The Liberty views are the run-time copies in
``build/kit/lib`` at the corner, in the flavors that the netlists use, and the
macros' typical views. The top's constraints derate only the filter and queue
macros, so the script gives the bank and version macros the same 10% as the
partition's constraints do.

The inputs are taken from the environment:

===================== =============================================================
Variable              Content
===================== =============================================================
``TOP_NETLIST``       final netlist of ``connection_table``
``PARTITION_NETLIST`` final netlist of ``lookup_pipe``
``TOP_SPEF``          parasitics of the top at the corner
``PARTITION_SPEF``    parasitics of the partition at the corner
``CORNER``            ``SS`` (the default) or ``FF``
``REPORT_DIR``        folder for the path reports, ``build/checks/flat_timing_CORNER``
                      unless set
``FLAT_SDC``          constraints, ``constraints/connection_table.func.sdc`` unless set
===================== =============================================================

A full ``signoff run`` of a level writes its final netlist to
``OUT/layout/final.v`` and its extracted parasitics to
``OUT/parasitics/CORNER.spef``, where ``OUT`` is the run's ``--out`` folder.
Take both levels' files from runs on the databases that you judge. Before
routing you can write them from a placed database yourself, with
``write_verilog -remove_cells`` for the tap cells and ``estimate_parasitics
-placement -spef_file``. A run at SS looks like this::

    TOP_NETLIST=OUT_TOP/layout/final.v TOP_SPEF=OUT_TOP/parasitics/SS.spef \
    PARTITION_NETLIST=OUT_PIPE/layout/final.v PARTITION_SPEF=OUT_PIPE/parasitics/SS.spef \
    CORNER=SS sta -exit scripts/flat_timing.tcl

Run it at SS for setup and at FF for hold, once with the functional
constraints and once with ``FLAT_SDC=constraints/connection_table.shift.sdc``.
The shift constraints hold ``scan_enable`` at 1 on the SE pins of every scan
flop that they find, which in the flat netlist includes the partitions' own, and
leave the clock gates' SE pins free. At 128,000 cells a run takes 3 to 5
minutes on one thread and about 2 GB. It prints the setup and hold WNS, TNS
and failing endpoints of the whole design, and the ten worst setup and hold
paths that pass a pin of a partition, each with the level in which it starts
and ends. The full paths go to ``REPORT_DIR``. The check fails on negative setup
or hold slack at the corner.

Both flat scripts open their session with ``scripts/flat_session.tcl``, which
fails when:

* an input is not set or its file is missing,
* a leaf cell has no timing view, which the linker would turn into an empty
  black box,
* a driver of a loaded net has no parasitics, as happens with a SPEF of the
  wrong level,
* ``check_setup`` reports an unconstrained endpoint, an unclocked register, a
  loop or a clock problem.

With the top's SPEF given as the partition's, the session was seen to fail
because 240,081 drivers of loaded nets had no parasitics. On netlists and
estimated parasitics of the placed databases, which have no clock tree yet, the
check fails on slack (setup WNS -21.9 ns at SS), because every clock is one
unbuffered net.

Clock skew
----------

``clock_skew.tcl`` opens the same session, at SS unless ``CORNER`` names
another corner, and reads the arrival of ``core_clk`` at every flop and macro
clock pin of the top and the four partitions. Each arrival is the mean of the
early and late arrival of the pin's active edge, so the derates cancel. For
the top, each partition and the whole design, the script prints the flops'
earliest and latest arrival and their spread, and how far the macro clock pins
are ahead of the mean flop arrival of their level. The specification schedules
macro clock pins about 50 ps ahead of the flops around them, so the macros are
reported against that figure and are not judged. The check passes when the
flops' spread over the whole design is at most 100 ps, the specification's
skew across the hierarchy.

With the partition's port stub (``build/lookup_pipe/views/lookup_pipe.v``) given
as ``PARTITION_NETLIST``, the session was seen to fail on 1,536 unconstrained
endpoints. On the placed databases the check fails on a spread of 21.6 ns, for
the same reason as the flat timing.

Reset assertion
---------------

``rst_n`` clears each pipe's reset synchronizer (``lookupN_reset_sync``)
asynchronously, and the synchronizer's output gates ``lookupN_ready`` and
``resultN_valid`` in the port buffer rows. ``east_reset_sync`` gates
``insert_ready`` and ``learn_valid`` in the same way beside their pins.
``rst_n`` can fall just before a clock edge, and the receiver must see the pins
low at the next edge, so the path from ``rst_n`` through the clear pin to each
pin must take no more than the period less that pin's output delay:

===================== ============ ==========
Pin                   Output delay Bound
===================== ============ ==========
``lookupN_ready``     400 ps       600 ps
``resultN_valid``     450 ps       550 ps
``insert_ready``      500 ps       500 ps
``learn_valid``       550 ps       450 ps
===================== ============ ==========

These are the required times that OpenSTA itself gives the paths under the
functional constraints, whose ``set_max_delay 1000`` from ``rst_n`` is written
for the synchronizers' recovery check. Neither the flow nor ``signoff`` times
the paths, because OpenSTA leaves preset and clear arcs out of its graph
unless ``sta_preset_clear_arcs_enabled`` is set, and without them ``rst_n``
reaches no output at all.

``reset_assert.tcl`` sets that variable and opens the same flat session as
``flat_timing.tcl``, with the same inputs, at SS unless ``CORNER`` names
another corner. For each of the ten pins it finds the worst path from
``rst_n`` and prints its delay in four parts: ``rst_n`` to the clear pin, the clear
pin to the synchronizer's output, the output to the gate (the last cell before
the pin that is neither a buffer nor an inverter), and the gate to the pin.
Every point of every path goes to ``REPORT_DIR/paths.txt``. The check fails
when a pin has no path from ``rst_n``, when the path does not pass the clear
pin of the synchronizer that gates it and a gate after it, when an arrival
cannot be read, or when a pin is over its bound. It passes when all ten pins
are within their bounds.

On the final netlists and SPEF of run T20 (signoff outputs of T20 and P6) the
check fails on all eight pins, the worst being ``lookup3_ready`` at 1,084.2 ps
(807.5 ps to the clear pin, 114.3 ps to the output, 63.5 ps to the gate and
98.9 ps to the pin). In T20 the synchronizers stood below the partitions and
``rst_n`` reached them through repair buffers. On the final netlists and SPEF
of runs T36 and P11 it passes, the worst pin being ``learn_valid`` at
417.7 ps of 450 (264.0 ps to the clear pin, 70.4 ps to the output, 18.0 ps to
the gate and 65.4 ps to the pin). A run takes about 4 minutes on one thread.

``reset_estimate.tcl`` times the same ten paths on a stage database before
routing is done, so that a change to the reset wires can be judged at
placement or global route. Run it through ``openroad`` with the flow's
environment and ``DATABASE`` set. It estimates a placed database from
placement and a globally routed one from its guides, except the nets whose
guides the routing stages lifted to M6 and M7, which have no vias in their
guides and are estimated from placement at the trunk layers' RC. Its last line
is ``RESET_ESTIMATE PASS`` or ``RESET_ESTIMATE FAIL``. On run T26's global
route it fails with ``result2_valid`` at 661.8 ps. ``PARASITICS=placement``
with ``WIRE_RC="0.013 0.204 0.013 0.204"`` estimates every wire at the RC
that extraction gave the lifted M6 wire (run T26). So estimated, the first
placement of run T35 at 50d662e, where ``rst_n`` stood beside ``clk`` and
``east_reset_sync`` beside ``insert_ready``, fails on ``learn_valid`` at
521.3 ps and ``insert_ready`` at 514.1 ps. The placement of 8c8b0b9 passes,
with ``learn_valid`` at 429.5 ps and ``insert_ready`` at 433.2 ps.

Hand-off views
--------------

``make handoff_check LEVEL=...`` runs the next four checks on the views that
``make handoff`` wrote to ``build/LEVEL/handoff/`` and logs each of them to
``build/checks/handoff_LEVEL.*.log``. The Liberty check runs at SS and FF on
both levels. The checks need the level's settings from the make files, so run
them through the target. Its last line is ``HANDOFF PASS LEVEL`` or
``HANDOFF FAIL LEVEL``.

LEF against GDS
---------------

``lef_gds.py`` reads the macro of the LEF abstract and the GDS with the KLayout
module. The GDS layer of each LEF layer and purpose is taken from the LEF/DEF
layer map in the platform's ``KLayout/asap7.lyt`` (M5 pin shapes on 50/251,
their labels on 50/2). The check passes when the outline given by ``SIZE`` and
``ORIGIN`` equals the bounding box of the GDS cell of the macro's name, and its
``DIEAREA`` shape where there is one, and when every ``RECT`` of every pin port
has a pin shape of exactly that box on its layer and a label of the pin's name
inside it. A GDS label that names no LEF pin fails as well. A line inside a pin
that the reader does not know, such as ``POLYGON`` or ``VIA``, fails the check
instead of being passed over. Obstructions are not compared.

Netlist against database
------------------------

``netlist_database.sh`` writes the connections of the routed database and of
the netlist in one form, the netlist being linked in OpenROAD on the kit's LEF
views and the level's macro views. Each instance gives a line with its master,
and each net a line with the sorted instance pins and ports on it. A net is
known by its members rather than its name, because ``write_verilog`` names the
net of a port after the port. The script prints every master whose instance
count differs and the first lines found on one side only, and passes when both
sides hold the same lines. Without ``physical``, fill, decap and tap cells
(LEF classes ``CORE SPACER`` and ``CORE WELLTAP``) and the supply nets are left
out of the database's side. With it, they and every supply connection are
compared.

Liberty against the level's timing
----------------------------------

``liberty_timing.tcl`` times a level's hand-off netlist in OpenSTA with the
SPEF of one corner and compares every clock arc of the Liberty view of that
corner with it, at both edges: the late and the early clock to output of each
output, and setup and hold of each input, to each clock whose source is a
port (``core_clk`` on ``clk``, and at the top also ``apb_clk``). The top is
linked with the partition views that it was built with, which ``make
handoff_check`` passes as ``BLOCK_LIBERTY``.

The constraints are read as the view's own session reads them, without the
driving cells, port delays, loads and derates, which ``write_timing_model``
leaves out of the view. For each clock the outputs with an arc of that clock
get a delay of 0 to its ideal edge and are timed, and then the inputs alone,
so that a path from an input straight to an output, which no clock arc
holds, is timed in neither. Each arc is read from the worst path that its
own clock launches (an output) or captures (an input), so that a path that
another clock launches into the port under a crossing bound does not count.
The uncertainty is set to 0. A late clock to output delay and a setup
constraint are the period less the setup slack, an early clock to output
delay is the hold slack, and a hold constraint is the hold slack negated. A
port whose worst path is bounded by ``set_max_delay`` or ``set_min_delay``
rather than by the clock is not compared and is listed as such: at the top
these are ``rst_n`` and ``apb_rst_n``. A constraint group may give one edge
only, as ``rst_n``'s group to ``apb_clk`` does, and only that edge is read. An output's arcs are read from the view's tables at the
capacitance that the view gives its pin, which is the wire of the port's net,
and are timed with no load on the port. Where an output has two clock to
output groups, the larger is its late arc and the smaller its early one, as
OpenSTA reads them.

The check fails where a late or setup arc of the view is earlier than the
netlist, or an early or hold arc later, by more than 2 ps. The view's tables
are linear between their load points, which the driver's delay is not quite,
so the two can differ slightly at the pin's capacitance. The report lists each
failing bit and the worst bit of each bus for each kind of arc.

On the partition's routed database of run P11, the views written by
``flow/abstract.tcl`` before it added the early groups fail at both corners on
the early arc of all 392 clocked outputs (784 arcs), while every late, setup
and hold arc is within 0.1 ps:

====== ================================== ========= ============ =============
Corner Worst early arc                    View (ps) Netlist (ps) Optimism (ps)
====== ================================== ========= ============ =============
SS     ``stat_update`` fall               547.26    511.72       35.54
SS     ``candidate_position0[12]`` fall   445.77    414.96       30.81
FF     ``candidate_position0[12]`` fall   274.76    257.61       17.14
FF     ``candidate_key[221]`` fall        255.02    240.21       14.82
====== ================================== ========= ============ =============

The views written with the early groups pass at SS and FF, and no arc of them
is optimistic by 0.01 ps or more.

On the top's hand-off netlist and SPEF of runs T35 and T36, linked with P11's
views, the top's views pass at SS and FF with 3,148 port arcs compared. The
top's views written from T35's database by the ``flow/abstract.tcl`` of 2ccbf83,
which carry the latest clock to output alone, fail on 576 early arcs at each
corner, by up to 232.0 ps at SS (``lookup1_ready`` rising) and 106.9 ps at FF.
Before the check timed outputs and inputs apart and per clock (194f81e), it
stopped on ``rst_n``'s one-edge group, and then failed the new views on 43
arcs of paths that no clock arc holds, such as ``test_mode`` straight to
``lookup0_ready``.

Unconstrained endpoints
-----------------------

``constrained_endpoints.tcl`` links a level's netlist in OpenSTA on the kit's
views at SS, the macros' views and the Liberty views in ``VIEWS`` (the
partition's, at the top), reads the SDC of one mode and runs ``check_setup
-unconstrained_endpoints -no_clock``. It prints how many endpoints are
unconstrained, how many of them are scan inputs (SI pins) and how many
register clock pins have no clock, writes the list to
``REPORT_DIR/constrained_LEVEL_MODE.txt`` (``build/checks`` unless set), and
fails on any of them. A leaf cell without a timing view, an SDC that does not
read and a report line that it cannot parse fail as well. ``DESIGN``,
``NETLIST`` and ``SDC`` must be set, and the mode is taken from the SDC's name.
``make handoff_check`` runs it on the hand-off netlist with the hand-off SDC of
each mode, which is what integration times the block with.

Note that a register left without a clock is not listed by ``-no_clock``
itself, because OpenSTA finds the clock network without the constants of
case analysis. It shows at the scan input of the register after it, whose data
then arrives from an unclocked launch. For that reason the check counts the
scan inputs apart.

The check was run on the partition's routed netlist of run P11 and on a top
scan netlist placed on P11's views, with the shift SDC as read and as
OpenROAD's ``write_sdc`` writes it in the hand-off. With ``scan_enable`` held
at its port it fails at both levels, and with the value held at the scan
flops' SE pins it passes:

==================== ======================= ======================= ===========
Level                Case on ``scan_enable`` Unconstrained endpoints Scan inputs
==================== ======================= ======================= ===========
``lookup_pipe``      port                    9,736                   4,871
``lookup_pipe``      scan flops' SE pins     0                       0
``connection_table`` port                    5,138                   3,156
``connection_table`` scan flops' SE pins     0                       0
==================== ======================= ======================= ===========

The top was linked with a partition view written from the stitched placed
partition, because the views of the unstitched placement have no arc to
``scan_out``, which leaves the 32 scan outputs of the partitions' chains
unconstrained in either mode. The functional SDC passes at both levels. In
``make handoff_check`` on the hand-off views of runs P11 and T36 it passes in
both modes at both levels.

Faults planted in the hand-off views
------------------------------------

Each check was seen to fail on a copy of one of the partition's views with a
fault planted:

==================== ========================================== ===========================================
Check                Fault in the copy                          Result
==================== ========================================== ===========================================
``lef_gds``          ``lookup_valid``'s M5 rectangle moved one  ``LEF FAIL lookup_pipe`` (1197 of 1198 pin
                     track (0.048 um) east                      rectangles matched)
``netlist_database`` inverter ``_28847_`` removed               ``NETLIST FAIL lookup_pipe lookup_pipe.v``
                                                                (3 database lines and 2 netlist lines apart)
``liberty_timing``   rising setup of ``lookup_valid`` and late  ``LIBERTY FAIL lookup_pipe SS`` (both planted
                     rising clock to output of ``result_valid`` arcs 10.00 ps optimistic, no other arc)
                     10 ps earlier at SS
==================== ========================================== ===========================================

The netlist check also failed on a copy whose module was renamed, because
OpenROAD could not link it. The LEF check failed on a copy whose ``SIZE`` was
one track wider, on both the bounding box and the ``DIEAREA`` shape. The
partition's views of run P5, on which run T19's top was built, fail the Liberty
check against P6's layout on all twelve arcs at SS, the rising and falling
setup of ``update_valid`` by 29.85 and 73.18 ps. ``make handoff`` took 154 s for the partition and
236 s for the top on 4 threads, and ``make handoff_check`` 50 s and 27 s.
