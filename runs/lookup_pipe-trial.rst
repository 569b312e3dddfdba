lookup_pipe trial synthesis and placement
=========================================

Runs P1 and P2 took the partition from RTL through detailed placement with
``make place LEVEL=lookup_pipe``, on 8 threads, at the SS corner with the
scan flops swapped in, 5% derate (10% on the macros) and 30 ps of setup
uncertainty. Clocks are ideal, so these figures are estimates until the tree
is built.

Choice of WAYS
--------------

A plain Yosys count of the partition RTL (``synth -flatten``, ABC onto the
RVT library) gave these totals before placement:

====== ========= ==========
WAYS   Cells     Macros
====== ========= ==========
3      13,877    7
4      15,159    9
5      15,750    11
====== ========= ==========

A way moves about 1,000 cells, because most of the partition is the 296-bit
key pipeline and the CRC trees, which do not depend on the way count. Only
``WAYS`` = 4 gives the block's 47 macros (4 x 9 + 11), and every value stays
below the flow's placed count, so ``WAYS`` stays at its default of 4.

Inverters behind the scan flops
-------------------------------

P1 synthesized to 26,064 cells, of which 4,554 were ``INVx1``. Every kit scan
flop (``SDFHx*``) and the plain flop that the flow maps to (``DFFHQNx1``) has
only an inverted output, so each plain stage register needed an inverter::

    4986 1.45E+03   DFFHQNx1_ASAP7_75t_R
    4554  199.192   INVx1_ASAP7_75t_L

Commit 72af6d6 stores every second stage of the lookup pipeline in
complement, so the two inversions between stages cancel. P2 then synthesized
to 22,563 cells with 1,160 inverters, with the same function (the partition's
directed tests passed on the changed RTL).

Placement
---------

================================= ============ ============
Figure                            P1           P2
================================= ============ ============
Synthesized cells                 25,719       22,563
Placed cells without taps         25,782       25,766
Taps and end caps                 4,104        4,104
Setup WNS after placement (ps)    +71.3        +66.5
Setup TNS (ps)                    0            0
Utilization                       53.3%        53.3%
Global route overflow             0            0
Busiest layer (global route)      M3, 42.8%    M3, 42.2%
================================= ============ ============

P1 was run before commit e18bd07 took the reset gate out of the partition's
``lookup_ready``, and its SDC gave ``rst_n`` 150 ps. P2 gives ``rst_n`` the
500 ps of the other north ports. The worst path of P2 is the ``result_hit``
register to its south pin (480 ps budget), mostly the output buffer chain.
The next is ``rst_n`` into the intake's synchronous resets (+86 ps).

The placed count is 17% over the 22,000 planned per partition. The excess is
the 2,960 key flops that a 9-cycle latency needs, about 820 port buffers that
sign-off requires at every switching port, and repair buffers. No cell was
added that serves no function.

What was not run
----------------

Hold, the FF corner, the clock tree, routing and the stitched scan chains
were not run. The picture (``runs/pictures/lookup_pipe_placed.png``) is of P2
without the supply nets.
