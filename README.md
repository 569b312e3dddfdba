# Andijan-CT

Andijan-CT is the digest connection table with learning filter of a switch
load-balancer ASIC, built in ASAP7 at 1.0 GHz. It serves four ingress pipes
with one lookup per pipe per cycle: each lookup hashes its 296-bit flow key
with CRC-32 and CRC-32C, reads four ways of digest buckets, and returns hit and
pool version 9 cycles later. Misses pass a two-generation learning filter into
a 64-record learn queue that drains to the control plane, which answers with
inserts and deletes. The block is four hardened `lookup_pipe` partitions under
the `connection_table` top, with 47 SRAM macros.

![connection_table after its final stage, run T36](runs/pictures/connection_table_routed.png)

The picture is the top of run T36 after its final stage (supply nets hidden,
written by `scripts/routed_picture.tcl` at 0.5 um a pixel): the four
`lookup_pipe` partitions in a row along the south edge with the port buffer
rows below them, the 77 um strip along the north with the six filter macros
against the north edge, the learn queue's five macros in the east column,
and the APB pins on the west edge. One partition after detailed routing is in
`runs/pictures/lookup_pipe_routed.png` (run P8).

## Current state

No release has been made. Both levels give SIGNOFF PASS with `signoff run
signoff/NAME.toml --record`, in both modes, from one `make signoff` run:

| Level | Run | Built at | `signoff --record` |
|---|---|---|---|
| `lookup_pipe` | P11 | 2ccbf83 from synthesis; views at 50d662e; repair round, final stages and views run again at 058310b, byte for byte the same databases | SIGNOFF PASS, 28 groups passed (at 50d662e, 5b105d6 and 058310b) |
| `connection_table` | T36 | T35's route (8c8b0b9 from the pins stage, first stages at 50d662e), then from the repair round on at 058310b | SIGNOFF PASS, 29 groups passed (at 058310b) |

`make signoff` at 058310b itself ends with a non-zero status, because one
own check fails: rule (c) at both levels (below). The partition gives setup
+18.7 ps at SS and hold +11.0 ps at FF. The top gives setup +17.1 ps at SS,
hold +9.7 ps at FF, port skew 23.0 ps at FF (func), clock pin slew 53.9 ps at
TT, and the drop 2.32% on VDD and 1.84% on VSS (`runs/connection_table-skew.rst`,
run T36). Earlier runs are in
`runs/runs.rst`.

RTL freeze: the RTL is frozen at 792671a. A later RTL change needs a reason
from a report, a review or a failing test.

The partition's tree has its gates cloned at their register groups and its
memories on a branch of their own (`runs/lookup_pipe-closure.rst`). The top
has one clock tree with a tap above each partition, a branch down the east
column for the insert and learn pins, a branch of their own for the learn
queue's memories, clock gates cloned per register group, and SLVT buffers and
gates below the taps. The insert path runs through five register stages along
the strip and the east column, each pipe takes the reset from a synchronizer
in the strip's first rows above it, and `rst_n`, east of the filter macros,
reaches the five reset synchronizers over a chain of strong buffers. The
arbiter registers its grant one cycle ahead with a copy for each quarter of
the candidate mux. The top's flow ends with the touch-up round, which repairs
on the repair round's extraction and routes in sessions of its own, and a
stage that gives the data cells of paths under 10 ps of setup their SLVT
twins on that route (`flow/vt_swap.tcl`).

What is closed: RTL, bench (with the insert rates), coverage, mutants,
equivalence, gate-level simulation, constraints in both modes, placement,
routing, LVS, DRC, IR drop and every other `signoff` group at both levels;
the reset assertion of all ten ready and valid pins (worst `learn_valid`
417.7 ps of 450 at SS); the skew across the hierarchy (73.9 ps of 100 at SS)
and flat timing across the hierarchy at SS and FF in both modes (T36); the hand-off views of both levels with their LEF,
netlist, Liberty and unconstrained-endpoint checks (`make handoff`,
`make handoff_check`, `doc/integration.rst`). The Liberty views carry an
early clock-to-output arc for each output, and their check compares every
port arc early and late at SS and FF at both levels; the views written
without the early arcs fail it on 784 arcs of the partition and 576 of the
top. The shift constraints hold the scan flops' SE pins, so that the
registers behind clock gates are timed in shift mode.

What is open (`signoff/pending`):

- Rule (c), a three-attempt miss at both levels. In the partition 64 clock
  wires lie off M5 and M6 outside pin access (P10, P11). The lifted guides in
  the flow, a reroute of the offending nets (P7) and the local trunk pass with
  the reroute guided along each net's own route (P10L2, 47 wires, timing
  unchanged, not in the default flow) did not close it. At the top 184 wires
  lie off M6 and M7 (T36; T35 184, T34 225). The lifted guides, the trunk reroute
  (T30r, 173 to 108 wires, 27.4 ps of setup lost) and the local trunk pass
  (T31c, 232 to 138) did not close it; on T34's repair round the local pass
  with the route-guided reroute left 142 (T34L). Reserved tracks and padding
  are clean at both levels.
- Cells: the four partitions and the top place 153,660 cells against
  the requirements' about 103,000 (P11 30,429 each, T36 31,944). The
  specification's level table gives the breakdown by kind
  (`scripts/cell_kinds.tcl`).
- Mutants at the top: 86.7% (26 of 30) against 85%. The survivors cannot be
  seen at the ports (`doc/verification.rst`).
- `make signoff` from a clean checkout and `signoff --release` have not been
  run, so no release is made.
- The Liberty check does not compare `rst_n` and `apb_rst_n`, whose paths
  `set_max_delay` bounds rather than a clock.
- The register block's `cleared` flag and its copy for the router are one
  flop in 792671a's netlist, because both sit in one kept always block and
  synthesis merges equal flops. The top meets timing with the one flop, so the
  frozen RTL keeps it.
- The local trunk pass with the route-guided reroute (P10L2, T34L) is not in
  the default flow; putting it there needs a run of both levels at one commit.
  It stays in the tree as `make trunk_local TRUNK_REROUTE_GUIDES=route`, run
  at 614af4a (P10L2) and 33044ed (T34L), and so does the second touch-up
  round (`make touchup2`, T31u at 5e031db); none of them is part of the
  default flow, `make signoff` or CI.

Own checks on T36 and P11 (`make signoff` at 058310b): scan shift,
four-state reset, partition crossings, the reset assertion (`learn_valid`
417.7 ps of 450, `insert_ready` 431.4 ps of 500, `result3_valid` 411.1 ps of
550), the SLVT share (top 3.4%, 1,075 of 31,944 cells; partition 0%),
utilization (54.4%), flat timing in both modes at SS and FF (setup +13.2 ps
at SS, hold +14.5 ps at SS and +1.7 ps at FF), the skew across the hierarchy
(73.9 ps of 100) and the hand-off checks of both levels pass; the rules
report fails rule (c) at both levels.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | setup +18.7 ps at SS, hold +11.0 ps at FF (signoff) | P11 |
| Core clock, top | 1.0 GHz at SS | setup +17.1 ps at SS, hold +9.7 ps at FF (signoff); flat across the hierarchy setup +13.2 ps at SS, hold +14.5 ps at SS and +1.7 ps at FF (own check) | T36 |
| Lookup rate | 1 per pipe per cycle | 1.0 (`bench_lookup_rate`) | signoff bench, P8 |
| Lookup latency | at most 11 cycles | 9 (`bench_lookup_latency_cycles`) | signoff bench, P8 |
| Learn beat rate | one beat per cycle | 1.0 (`bench_learn_beat_rate`) | signoff bench at 6d7c707 |
| Insert rates | as in the specification | every rate within its allowance, for example 1/7 per pipe for distinct buckets and 1 per cycle over four pipes for merged updates (`bench_insert_rate_*`) | signoff bench, P8 |
| Coverage | 90% of lines and branches | top 99.6% and 99.5%, partition 100% and 100% | signoff coverage, T36; P11 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 86.7% and 95% in control; partition 30 of 30 and 19 of 20 | signoff mutants, T36; P10 |
| Die area | 31,500 um2 partition, 200,000 um2 top | 31,244.5 um2; 199,613 um2 (672.912 x 296.64 um) | P11, T36 |
| Cells, partition | about 22,000 as placed | 30,429 routed, without fill and taps (22,235 logic cells and flops) | P10, P11 |
| Cells, top own | about 15,000 | 31,944 placed (signoff); 153,660 for the block against about 103,000 | T36 |
| Macros | 47 | 47 (4 x 9 + 11) | P8, T25 |
| Partition utilization | 52% at start, 65% routed | 54.4% routed (own check) | P10 |
| Partition insertion delay | at most 350 ps at SS, spread at most 50 ps | 305.8 ps, 284.3 to 329.4 ps (view report) | P8 |
| SLVT share | at most 35% | partition 0%, top 3.4% (1,075 of 31,944 cells, own check) | P11, T36 |
| IR drop | 0.5% partition, 2.5% top | partition 0.390%; top VDD 2.32% at pipe 0's pins and VSS 1.84% | P11, T36 |
| Port skew | 50 ps | partition 22.5 ps; top 23.0 ps at FF (func) | P11, T36 |
| Skew across hierarchy | 100 ps | 73.9 ps at SS over 27,457 flops (own check) | T36 |
| Reset assertion | `lookupN_ready` 600 ps, `resultN_valid` 550 ps, `insert_ready` 500 ps, `learn_valid` 450 ps of `rst_n` at SS | `learn_valid` 417.7 ps, `insert_ready` 431.4 ps, `result3_valid` 411.1 ps (own check) | T36 |
| Manufacturability rules | zero violations | reserved tracks and padding clean at both levels; clock wires off the trunk layers: 64 (partition), 210 (top) | P11, T36 |
| DRC and LVS | clean | clean at both levels | P11, T36 |
| North strip | no overflow | no overflow at global route, 0 router violations | T35, T36 |

The runs are described in `runs/lookup_pipe-closure.rst` (P4 to P11),
`runs/connection_table-skew.rst` (T36), `runs/connection_table-checks.rst` (T35), `runs/connection_table-tree.rst`
(T21 to T34) and `runs/connection_table-release.rst` (T20), and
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

`make gds LEVEL=lookup_pipe` takes the partition from RTL to GDS on the 12
threads that `flow/lookup_pipe.mk` sets (run P11 took 12 minutes in detailed
routing and 13 in the repair round, which routes the design again).
`make abstract LEVEL=lookup_pipe VIEW_STAGE=finish` writes its views from the
routed database, one corner a session, and `make gds LEVEL=connection_table`
then builds the top, whose flow ends with the touch-up round (`make touchup`)
and the SLVT swap (`make vt_swap`) before the final stage. `make handoff LEVEL=...` writes a level's hand-off views
(GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, SDC by mode, rules
report and pin order) from its routed database to `build/LEVEL/handoff/`, and
`make handoff_check LEVEL=...` holds them to the layout (`doc/integration.rst`). Each stage saves a database under `build/LEVEL/` and
reruns only when the content of its inputs changes. `make signoff` runs all of
this, then `signoff` on each level and the own checks of `doc/checks.rst`,
and ends with `make signoff_summary`, which exits non-zero unless both levels
give SIGNOFF PASS and every own check passes.
The top takes 12 threads (`flow/connection_table.mk`). Run T35 took about
105 minutes from the pins stage to GDS: 8 in global placement, 9 in the tree
stage, 25 in detailed routing, 32 in the repair round and 20 in the touch-up
round; T36, from T35's route, took 31 minutes in the repair round and 36 in
the touch-up round, whose route needed a second attempt. The partition took 45 minutes from synthesis on 12 threads (P11).
`signoff` on the top takes 25 to 45 minutes, most of it in DRC.

## Tools

The project needs the installed OpenROAD, Yosys, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the machine's `signoff` command, which is the project's sign-off. Only a
`signoff` verdict of SIGNOFF PASS counts as signed off.

## Test

The test command, which CI runs on every change:

    make ci

It runs `signoff`'s groups on the sources (lock, design, bench, mutants and
coverage) at both levels, places the partition with its floorplan check, and
runs the early sign-off of each level on the placed partition and the top's
netlist.
