Integration notes
=================

Andijan-CT is delivered as one hard block, ``connection_table``, with its four
``lookup_pipe`` partitions already placed inside. The chip holds two copies,
each serving four ingress pipes.

Views
-----

``make views`` builds the hand-off views of each level under
``build/LEVEL/views/``: GDS, LEF, Liberty for the SS, TT and FF corners, the
final netlist, SPEF and the SDC of each mode. The netlists and layouts are not
kept in the repository, so build them from the checkout with the installed
tools.

Pins
----

Every wide interface is on the south edge. From west to east it carries the
lookup and result ports of pipes 0 to 3, then the learn stream, then the
insert stream, each bus with bits ascending. APB pins are on the west edge.
Clock, core reset and test pins are on the north edge at its centre, and
``apb_clk`` and ``apb_rst_n`` on the west edge. The pin order is kept in the
flow's pin order file, and the floorplan script places pins from it.

Routing over the block
----------------------

Every fifth M6 and M7 track over the whole block is left free for chip
routing, aligned to the chip's track grid when the block's origin is a
multiple of 0.144 um in x and 0.96 um in y. M8 and M9 carry power only. The
block's supply pins are its M8 and M9 straps.

Bring-up
--------

After power-up, apply both resets for at least their minimum lengths (40 ns
for ``rst_n``, 20 ns for ``apb_rst_n``), then:

1. Wait until ``CORE_STATE`` bit 0 reads 1 (about 260 core cycles after
   ``rst_n`` rises). Core registers answer with ``PSLVERR`` until then.
2. Write the version table through ``VERSION_ADDRESS``, ``VERSION_DATA_LOW``,
   ``VERSION_DATA_HIGH`` and ``VERSION_WRITE``, one word at a time.
3. Set ``INTERVAL``, then set ``CONTROL`` bits 0 and 1 (lookup and learn
   enable). Lookups are accepted from the next cycle on.
4. Replay the control plane's entries as inserts on the insert stream.

A core reset alone repeats all four steps. An APB reset alone needs none of
them.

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
