Integration notes
=================

Andijan-CT is delivered as one hard block, ``connection_table``, with its four
``lookup_pipe`` partitions already placed inside. The chip holds two copies,
each serving four ingress pipes.

Views
-----

``make handoff LEVEL=lookup_pipe`` and ``make handoff LEVEL=connection_table``
write the hand-off views of a level to ``build/LEVEL/handoff/``. They are
written from the level's routed database ``build/LEVEL/6_final.odb`` and its
GDS as they stand, so build the level with ``make gds`` first. No view is kept
in the repository.

=============================== =====================================================
File                            Content
=============================== =====================================================
``LEVEL.gds``                   layout, a copy of ``6_final.gds``
``LEVEL.lef``                   abstract with pins, and obstructions over the whole
                                outline on every layer that the level uses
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
model's arcs. The clock to output arcs of the current models hold the
constraints' 10 fF output load once more than they should (see the own
checks), so partition outputs are seen about 35 ps late at SS and 15 ps late at
FF until the views are written again. The ASAP7 extraction rules have one
corner, so the three SPEF files hold the same parasitics.

The SDC files are written by OpenROAD from the source constraints, read on the
routed layout with the SS parasitics. Every port delay is given against the
clock pin of the register nearest the mean clock arrival, as a
``-reference_pin``, so the files need nothing outside themselves.

``make handoff_check LEVEL=...`` holds the views to the layout: the LEF to the
GDS, both netlists to the database, and, for the partition, the Liberty arcs to
its own timing (``doc/checks.rst``).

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
