State of the block
==================

Andijan-CT is the ``connection_table`` hard block with its four
``lookup_pipe`` partitions, built in ASAP7 for 1.0 GHz. No release has been
made yet. The delivered layouts are run P11 of the partition and run T36 of
the top. The README gives their sign-off state, their figures against the
targets and the items that stay open, ``signoff/pending`` lists those items,
and ``runs/runs.rst`` gives the commits at which each layout was built. Use
these layouts to plan the chip's floorplan, supply and routing, not to tape
out: no ``signoff --release`` has been run.

What you get
------------

``make handoff LEVEL=lookup_pipe`` and ``make handoff LEVEL=connection_table``
write the views of each level to ``build/LEVEL/handoff/``: GDS, LEF, Liberty
and SPEF at SS, TT and FF, the netlist with and without physical cells, the
SDC of the functional and shift modes, the rules report and the pin table.
``make handoff_check LEVEL=...`` holds the LEF to the GDS, the netlists to the
routed database and the Liberty views to the level's own timing, at each
level. ``doc/integration.rst`` gives the outline, pins, layers, supply, clocks,
budgets, reset and scan that the chip must respect.
