# Andijan-CT

Andijan-CT is the digest connection table with learning filter of a switch
load-balancer ASIC, built in ASAP7 at 1.0 GHz. It serves four ingress pipes
with one lookup per pipe per cycle: each lookup hashes its 296-bit flow key
with CRC-32 and CRC-32C, reads four ways of digest buckets, and returns hit and
pool version 9 cycles later. Misses pass a two-generation learning filter into
a 64-record learn queue that drains to the control plane, which answers with
inserts and deletes. The block is four hardened `lookup_pipe` partitions under
the `connection_table` top, with 47 SRAM macros.

![connection_table after detailed routing, run T26](runs/pictures/connection_table_routed.png)

The picture is the top after its repair round and detailed routing (run T26,
supply nets hidden, written by `scripts/routed_picture.tcl`): the four
`lookup_pipe` partitions in a row along the south edge with the port buffer
rows below them, the 77 um strip along the north with the six filter macros
against the north edge, the learn queue's five macros in the east column, and
the APB pins on the west edge. One partition after detailed routing is in
`runs/pictures/lookup_pipe_routed.png` (run P8).

## Current state

No release has been made. The partition is signed off: run P8 gives
SIGNOFF PASS with `signoff run signoff/lookup_pipe.toml --record` and with
`--release`, and run P9, the partition rebuilt from an empty build folder at
f166687, gives P8's routed database byte for byte and passes both again at
72a227b. Its hand-off views pass `make handoff_check` (run P8). The top is
not signed off: its newest routed run, T26, fails signoff on slack,
electrical and DRC (25 groups pass).

| Level | Run | Built at | `signoff --record` |
|---|---|---|---|
| `lookup_pipe` | P8 | 16bc492 | SIGNOFF PASS, 28 groups passed; `--release` SIGNOFF PASS, 29 passed |
| `lookup_pipe` | P9 | f166687, from an empty build folder (P8's database) | SIGNOFF PASS, 28 groups passed; `--release` SIGNOFF PASS, 29 passed (at 72a227b) |
| `connection_table` | T25 | 585b5c0, on P8's views | SIGNOFF FAIL, 21 groups passed; routing, LVS, IR and levels pass and fail only on their stale pending rows (since removed) |
| `connection_table` | T26 | T25 with the repair round and final stages at b43cf00 | SIGNOFF FAIL, 25 groups passed; clocks passes and fails only on its stale pending row (since removed) |

The partition's tree has its gates cloned at their register groups and its
memories on a branch of their own, 305.8 ps of insertion delay at SS spread
over 45.1 ps (`runs/lookup_pipe-closure.rst`).

The top has one clock tree with a tap above each partition, a branch down the
east column for the insert and learn pins, clock gates cloned per register
group, and SLVT buffers and gates below the taps, whose delay scales from SS
to FF like the partition's tree: the taps' offsets stay within 10.3 ps at SS
and 8.6 ps at FF (T25), port skew is 29.1 ps and the skew across the
hierarchy 87.0 ps (T26). The learn count release and the insert router's clear
flag are registered, `rst_n` reaches the reset synchronizers on a chain of
strong buffers, and the grid has M5 straps and M7 bundles over the macros and
the partitions (`runs/connection_table-tree.rst`, runs T25a and T25).

What is closed: RTL, bench (with the insert rates), coverage, mutants,
equivalence, gate-level simulation, crossings, constraints, placement, grid,
power, IR, routing and LVS at both levels; every signoff check of the
partition; the hand-off views and their checks at both levels on P6 and T20
(`make handoff`, `make handoff_check`, `doc/integration.rst`).

What is open (`signoff/pending`):

- Top, on T26: setup -86.7 ps at SS (the pipes' event registers to the
  counters across the strip), learn output setup -16.6 ps and hold -9.5 ps at
  signoff, 2.287 ns of slew on the synchronizers' tie-high net (fixed in
  `flow/connection_table.resize.tcl`, not yet run), one scan-mode load of
  121.4 fF, and 22 M5 bend markers inside pipes 0 and 1 from six vias of
  the partition's grid (`flow/bundles.tcl` now leaves them out; not yet rebuilt).
- Own checks on T26: flat timing -88.4 ps setup at SS and -9.5 ps hold at FF,
  and the reset assertion (`scripts/reset_assert.tcl`) 682.2 ps to
  `lookup3_ready` against 600 ps. Scan shift, four-state reset and the skew
  across the hierarchy pass.
- Rule (c): 63 clock wires off M5 and M6 in the partition (P8) and 409 off M6
  and M7 at the top (T20).
- Cells: 30,429 per partition and 37,043 own cells at the top against about
  22,000 and 15,000 planned (`scripts/cell_kinds.tcl` gives the kinds).

Own checks on P8: scan shift, four-state reset, SLVT share and utilization
pass; the rules report fails rule (c). `make signoff` from a clean checkout
has not been run on this state.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | setup +17.8 ps at SS, hold +10.5 ps at FF (signoff) | P8 |
| Core clock, top | 1.0 GHz at SS | setup -86.7 ps at SS, learn outputs -16.6 ps, hold -9.5 ps at FF (signoff); flat across the hierarchy -88.4 ps at SS and -9.5 ps at FF (own check) | T26 |
| Lookup rate | 1 per pipe per cycle | 1.0 (`bench_lookup_rate`) | signoff bench, P8 |
| Lookup latency | at most 11 cycles | 9 (`bench_lookup_latency_cycles`) | signoff bench, P8 |
| Learn beat rate | one beat per cycle | 1.0 (`bench_learn_beat_rate`) | signoff bench at 6d7c707 |
| Insert rates | as in the specification | every rate within its allowance, for example 1/7 per pipe for distinct buckets and 1 per cycle over four pipes for merged updates (`bench_insert_rate_*`) | signoff bench, P8 |
| Coverage | 90% of lines and branches | top 99.6% and 99.5%, partition 100% and 100% | signoff coverage, T25 and P9 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 90% and 95% in control; partition 30 of 30 and 19 of 20 | signoff mutants, T25 and P9 |
| Die area | 31,500 um2 partition, 200,000 um2 top | 31,244.5 um2; 199,610 um2 (672.912 x 296.64 um) | P8, T25 |
| Cells, partition | about 22,000 as placed | 30,429 routed, without fill and taps | P8 |
| Cells, top own | about 15,000 | 37,043 after the repair round (29,073 placed cells at signoff, without fill and taps) | T26 |
| Macros | 47 | 47 (4 x 9 + 11) | P8, T25 |
| Partition utilization | 52% at start, 65% routed | 54.4% routed (own check) | P8 |
| Partition insertion delay | at most 350 ps at SS, spread at most 50 ps | 305.8 ps, 284.3 to 329.4 ps (view report) | P8 |
| SLVT share | at most 35% | partition 0%, top 2.6% (762 of 29,294 cells, own check) | P8, T25 |
| IR drop | 0.5% partition, 2.5% top | partition 0.389%; top 2.318% (16.2 mV) | P8, T25 and T26 |
| Port skew | 50 ps | partition 22.0 ps; top 29.1 ps at SS | P8, T26 |
| Skew across hierarchy | 100 ps | 87.0 ps at SS over 27,133 flops (own check) | T26 |
| Reset assertion | ready within 600 ps and valid within 550 ps of `rst_n` at SS | `lookup3_ready` 682.2 ps, `result1_valid` to `result3_valid` 581.6 to 682.2 ps (own check) | T26 |
| Manufacturability rules | zero violations | reserved tracks and padding clean at both levels; clock wires off the trunk layers: 63 (partition), 409 (top) | P8, T20 |
| DRC and LVS | clean | partition clean; top LVS clean, 22 DRC markers (M5 bends from six vias of the partition's grid, inside pipes 0 and 1) | P8, T26 |
| North strip | no overflow | no overflow at global route, 0 router violations | T25 |

The runs are described in `runs/lookup_pipe-closure.rst` (P4 to P9),
`runs/connection_table-tree.rst` (T21 to T26) and `runs/connection_table-release.rst` (T20), and
every run in `runs/runs.rst`. `runs/signoff.csv` holds the figures of each
level's last `signoff --record`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, review table, verification plan, own checks |
| `rtl/` | RTL, one module per file |
| `macros/` | simulation models of the four SRAM macros |
| `model/` | reference model used by the testbench |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode, and the pin order |
| `flow/` | synthesis and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, records and pictures |

## Building

`make gds LEVEL=lookup_pipe` takes the partition from RTL to GDS on the 6
threads that `flow/lookup_pipe.mk` sets (run P9 took 29 minutes in detailed
routing and 35 in the repair round, which routes the design again).
`make abstract LEVEL=lookup_pipe VIEW_STAGE=finish` writes its views from the
routed database, one corner a session, and `make gds LEVEL=connection_table`
then builds the top. `make handoff LEVEL=...` writes a level's hand-off views
(GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, SDC by mode, rules
report and pin order) from its routed database to `build/LEVEL/handoff/`, and
`make handoff_check LEVEL=...` holds them to the layout (`doc/integration.rst`). Each stage saves a database under `build/LEVEL/` and
reruns only when the content of its inputs changes. `make signoff` runs all of
this, then `signoff` on each level and the own checks of `doc/checks.rst`.
The top takes 10 threads (`flow/connection_table.mk`). Run T25 reached its
tree stage in 30 minutes, 19 of them in global placement; the tree stage took
12 minutes, detailed routing 42 and the repair round 54. `signoff` on the top
takes about 41 minutes, 15 of them in DRC.

## Tools

The project needs the installed OpenROAD, Yosys, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the machine's `signoff` command, which is the project's sign-off. Only a
`signoff` verdict of SIGNOFF PASS counts as signed off.

## Test

The test command, which CI runs on every change:

    make ci
