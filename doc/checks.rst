Own checks
==========

Four scripts in ``scripts/`` cover what ``signoff`` does not judge at Andijan-CT's
two levels: X on control outputs after reset, scan shift, the three
manufacturability rules and the SLVT share. Each prints its progress, ends with
one PASS or FAIL line and exits non-zero on a failure. A script that cannot
run its tool, read its input or parse a result fails. Scratch files go to
``build/checks/``.

==================== ============================================================== ===========================
Script               Run it as                                                      Last line
==================== ============================================================== ===========================
``fourstate_reset``  ``scripts/fourstate_reset.sh LEVEL [NETLIST...]``              ``FOURSTATE PASS LEVEL``
``scan_shift``       ``scripts/scan_shift.sh LEVEL NETLIST...``                     ``SCAN PASS LEVEL``
``rules_report``     ``DATABASE=X.odb openroad -exit scripts/rules_report.tcl``     ``RULES PASS``
``slvt_share``       ``DATABASE=X.odb openroad -exit scripts/slvt_share.tcl``       ``SLVT PASS``
==================== ============================================================== ===========================

``LEVEL`` is ``connection_table`` or ``lookup_pipe``.

Reset in four states
--------------------

``fourstate_reset.sh`` compiles ``scripts/fourstate_LEVEL.sv`` with Icarus
(``iverilog -g2012``) and runs it. Without a netlist it reads ``rtl/*.v`` and
``macros/*.v``. With one or more netlists it reads those instead, and takes from
``rtl/`` every module that they lack (a top netlist without the partition's
netlist gets the partition's RTL). The ASAP7 cell models are read where the
platform keeps them (``$FLOW_HOME/platforms/asap7/verilog/stdcell``).

Every input except the clocks and resets is X from time 0. At the top,
``rst_n`` is low for 40 ns and ``apb_rst_n`` for the last 20 ns of that time, so
both end together at their minimum lengths. At the partition, ``rst_n`` is low
for 40 core cycles and changes just after a rising edge, as the top's
synchronized reset does. When the reset ends, every valid, select and test
input goes to 0, ``learn_ready`` to 1, and data inputs stay X. The partition's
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

Scan shift
----------

``scan_shift.sh`` needs the stitched netlist of the level, plus the partition's
netlist when you give the top's, because the top's chains 0 to 31 run through
the partitions. Yosys flattens the netlists, and the script traces each chain
from ``scan_in[k]`` through the SI and QN pins of the scan flops, and through
any buffer or inverter, to ``scan_out[k]``. Every SDFH flop inverts, because it
has only QN, so a chain inverts when its flops and inverters together are odd.
Tracing fails when a chain forks, loops, ends anywhere but ``scan_out[k]`` or
holds no flop, or when a scan flop is on no chain.

The generated harness holds ``scan_enable``, ``test_mode`` and both resets at 1,
runs every clock at 100 MHz and shifts a pseudo-random pattern into every
chain for the longest chain's length plus 128 cycles. A chain passes when each
output bit, from its length on, equals the input bit of exactly that many
cycles earlier, inverted as traced, with at least 128 bits compared. The check
passes when every chain passes.

The platform models only its RVT cells, so the scripts generate wrappers in
``build/checks/`` for the LVT and SLVT names. In both netlist simulations every
flop and latch of a run-time copy of the netlist gets a 10 ps output delay.
Without it, a flop behind a deep clock buffer chain in a zero-delay
simulation samples the value that its predecessor launched on the same edge.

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
  pin on the net. A segment on any other layer fails.

The database is routed when any signal net has wiring. On a placed database
rules (a) and (c) print "not routed" and count as not run, so the script
fails. With ``RULES_PLACED=1`` only rule (b) is judged and the output says so.
``TRUNK_LAYERS`` and ``CLOCK_PORTS`` set the layers and clock ports of a
database whose design is neither level.

The script passes when every rule ran and has zero violations.

SLVT share
----------

``slvt_share.tcl`` counts the standard cells of the database named by
``DATABASE``, leaving out fill, decap, tap and end cap cells, and the share of
them whose master ends in ``_SL``. It passes when that share is at most 35%.
It also prints the utilization (cells, taps and macros over the core area)
against ``CORE_UTILIZATION`` in ``flow/DESIGN.mk``, which is not judged.
