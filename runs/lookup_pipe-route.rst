lookup_pipe to GDS
==================

Run P3 took the partition from RTL to GDS with ``make gds LEVEL=lookup_pipe``
on 8 threads, on the flow of commit 75332cb with the finish-stage report fix of
the commit after it, and ``signoff run signoff/lookup_pipe.toml --record`` then
judged it in both modes. The partition RTL is that of 66fe643 and earlier.

.. image:: pictures/lookup_pipe_routed.png
   :alt: lookup_pipe after detailed routing, run P3

Stage figures
-------------

Setup is at SS and hold at FF. Up to the global route the parasitics are the
flow's estimates, and the last row is signoff's own extraction.

===================== =========== ========== ================ =================
Stage                 Setup WNS   Hold WNS   Register clock   Cells (no taps)
                      (ps)        (ps)       arrival (ps)
===================== =========== ========== ================ =================
placement (P2)        +66.5       not timed  ideal            25,766
stitch                +64.8       +18.3      ideal            25,801
clock tree            -125.6      -25.9      424 to 524       30,074
global route          -112.2      +2.9       416 to 555       30,686
signoff               -95.0       +1.7       latency 444,     30,681
                                             skew 128
===================== =========== ========== ================ =================

Global routing had no overflow (M3 the busiest at 44%), and detailed routing
took 59 minutes and ended with 4 violations.

Trunk nets detoured
-------------------

The first global route kept 0.25 of every layer's capacity back. It needed 60
rounds to clear the overflow at the north pin escapes, dropped the tree's
spacing rule one net at a time, and then routed a gated branch's upper net
over 582 um. Hold at FF was -227 ps before repair, and repair stopped in its
first round::

    clkbuf_leaf_9_stage_ram.gate.gated_clk/A  320.00  768.97 -448.97 (VIOLATED)
         0 |       0 |       0 |  +0.0% | -227.047 | -119903.758 | stage_l4.d[250]$_DFF_P_/D

With 0.1 kept back on M5 and above (the trunk layers) and the spacing rule
taken off the tree's nets, the same tree routed without extra rounds, the
latest register was clocked at 555 ps instead of 796 ps, and hold before repair
was -45 ps.

Other faults met on the way
---------------------------

* Hold repair after the tree reached the resizer's buffer limit (RSZ-0060 at
  6,089 buffers) with the HB delay cells barred by the platform. Freed, they
  repaired the same endpoints with 3,751 cells.
* The detailed router stopped (DRT-0222) on the outputs of buffers that
  drove nothing: port buffers left behind when stitching took the tie cells
  off the scan outputs, and a delay buffer below a macro's moved clock pin. The
  routing stage now removes such buffers first (5 removed).
* Fill stopped on LVT gaps (DPL-0050), because only RVT fillers were named.
* The finish stage's own report read hold at FF as -79.7 ps, because the
  parasitics were extracted straight into a two-corner session. Signoff's
  hold at FF is +1.7 ps, and the report now reads its parasitics back into
  each corner.

Signoff result
--------------

SIGNOFF FAIL with 21 groups passed. DRC (0 markers), LVS, equivalence,
gate-level simulation, crossings, power (84.9 mW), bench and mutants passed.
The misses:

============ ===================================================================
Check        Miss
============ ===================================================================
slack        setup -95.0 ps at SS, 20 endpoints, all from the ``update_valid``
             and ``rst_n`` inputs (500 ps budgets) to ``lookup_ready``, the
             update slot gates and the intake counters
clocks       port skew 59 ps over 50 ps (32 of 1,134 port registers), clock slew
             74 ps over 60 ps at one pin at TT
electrical   3 pins over the 320 ps slew limit (``stage_l2.gate.gate/ENA``)
routing      4 M4 spacing markers, each where ``read_data[0]`` of a bank 1 macro
             leaves its pin next to the bank 0 macro below it
ir           drop 0.77% on VDD and 0.65% on VSS against 0.5%, worst at the
             root delay chain beside the clock pin on the north edge
structure    23 unread inputs and one constant output, by design; listed under
             ``[[allow]]`` after this run, and ``--only structure`` then passes
============ ===================================================================

Own checks on the same database: ``scan_shift`` passes (8 chains of 623 or 624
flops), ``slvt_share`` passes (0% SLVT), ``utilization`` passes (54.7%
against 65%). ``rules_report`` fails rule (c) with 102 clock wires off M5 and
M6 outside pin access, on the root nets beside the clock pin, and
``fourstate_reset`` on the final netlist fails with 1,541 unknown control
samples in 300 cycles (it passes on the RTL).

Next
----

The input paths need a register stage for ``update_valid`` or a shorter route
from the north update pins to ``lookup_ready`` on the south edge, the stacked
banks need a wider gap for the bottom read pin, and the root delay chain that
the tree builder lays at the clock pin needs spreading for the drop.
