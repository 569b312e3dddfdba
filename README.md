# Andijan-CT

Andijan-CT is the digest connection table with learning filter of a switch
load-balancer ASIC, built in ASAP7 at 1.0 GHz. It serves four ingress pipes
with one lookup per pipe per cycle: each lookup hashes its 296-bit flow key
with CRC-32 and CRC-32C, reads four ways of digest buckets, and returns hit and
pool version 9 cycles later. Misses pass a two-generation learning filter into
a 64-record learn queue that drains to the control plane, which answers with
inserts and deletes. The block is four hardened `lookup_pipe` partitions under
the `connection_table` top, with 47 SRAM macros.

![connection_table after detailed routing, run T19](runs/pictures/connection_table_routed.png)

The picture is the top after detailed routing (run T19, supply nets hidden,
written by `scripts/routed_picture.tcl`): the four `lookup_pipe` partitions in
a row along the south edge, the 77 um strip along the north with the six filter
macros against the north edge, the learn queue's five macros in the east
column, and the APB pins on the west edge. One partition after detailed
routing is in `runs/pictures/lookup_pipe_routed.png` (run P5).

## Status

Nothing is signed off. Both levels have a GDS and a full `signoff` run, and
neither run ends in SIGNOFF PASS.

The partition (run P6) ends in SIGNOFF OPEN with 27 groups passed, DRC, LVS,
IR drop, routing, clocks, equivalence, gate-level simulation, crossings,
bench, coverage and mutants among them. Open are setup -13.1 ps on two
endpoints, hold -0.4 ps on one memory input, two pins at 354.6 ps of slew, and
43 clock wires off the trunk layers (`runs/lookup_pipe-closure.rst`,
`signoff/pending`).

The top (run T19) is the first to be routed. Its floorplan was reworked: the
filter macros stand against the north edge of a 77 um strip, which brings the
die to 199,611 um2 within the 200,000 um2 goal, and every net whose pins lie on
two sides of a partition is split where its path turns, so global routing
after the tree ends with no overflow and no top net through a partition below
M7 (`scripts/partition_crossings.tcl`). The learn port's output stage is a
two-entry buffer behind a read pointer, the only flop that `learn_ready`
reaches. The top's first `signoff` run ends in SIGNOFF FAIL with 20 groups
passed, equivalence, gate-level simulation, bench, coverage, mutants,
crossings, placement, grid and power among them. It misses setup by 265.4 ps
at SS (1,066 endpoints, from the partitions' `update_` and `candidate_` paths
into registers placed far from their pins), hold by 80.7 ps at FF (1,777
endpoints), the slew limit on 674 pins and the port skew, because the top was
taken from its tree to detailed routing without a repair round. Detailed
routing left 71 markers, 66 of them M5 spacing to VSS at the partitions' south
pins, with 2 shorts and 12 M5 bends that the DRC deck finds there, and the IR
drop is 18.8% in the rows below pipe 0, whose rails reach the grid only at
their ends (`runs/connection_table-rework.rst`). T19 was built on P5's
partition views; P6's views have not been through the top yet.

RTL freeze is not declared. The top's timing misses are placement and repair
work, but the learn count's release path and the credit return path have not
been closed on a repaired top, and either may still ask for a register stage.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | setup -13.1 ps at SS (2 endpoints), hold -0.4 ps at FF (1 endpoint) (signoff) | P6 |
| Core clock, top | 1.0 GHz at SS | setup -265.4 ps at SS, hold -80.7 ps at FF (signoff) | T19 |
| Lookup rate | 1 per pipe per cycle | 1.0 (`bench_lookup_rate`) | signoff bench, T19 |
| Lookup latency | at most 11 cycles | 9 (`bench_lookup_latency_cycles`) | signoff bench, T19 |
| Learn beat rate | one beat per cycle | 1.0 (`bench_learn_beat_rate`) | signoff bench, T19 |
| Coverage | 90% of lines and branches | top passes signoff's coverage bar (3 of 3 items); partition 100% and 100% | signoff coverage, T19, P6 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30 and 19 of 20 (at e5fef73); partition 100% and 95% | signoff mutants, P5 |
| Die area | 31,500 um2 partition, 200,000 um2 top | 31,244.5 um2; 199,611 um2 (672.912 x 296.64 um) | P6, T19 |
| Cells, partition | about 22,000 as placed | 31,205 routed, without fill and taps | P6 |
| Cells, top own | about 15,000 | 30,884 routed, without fill and taps (19,676 synthesized) | T19 |
| Macros | 47 | 47 (4 x 9 + 11) | P6, T19 |
| Partition utilization | 52% at start, 65% routed | 54.4% routed (own check) | P6 |
| SLVT share | at most 35% | 0% at both levels | P6, T19 |
| IR drop | 0.5% partition, 2.5% top | partition 0.278% VDD, 0.248% VSS; top 18.8% VDD, 15.6% VSS, worst in the rows below pipe0 | P6, T19 |
| Skew across hierarchy | 100 ps | 212.1 ps over 26,855 flops at SS (`scripts/clock_skew.tcl`) | T19 |
| Manufacturability rules | zero violations | reserved tracks and padding clean at both levels; clock wires off the trunk layers: 43 (partition), 320 (top) | P6, T19 |
| North strip | no overflow | no overflow after the tree (global route, 10 rounds) | T19 |

Run P6 was built at 431a627 (partition RTL of 66fe643) and judged by
`signoff run signoff/lookup_pipe.toml` without `--record`; `runs/signoff.csv`
still holds P5's recorded figures for the partition. Run T19 was built at
d90c907 (RTL of c105210) on P5's views, with the top's grid from the flow of
c5b4988 and its final netlist written by the finish stage of 4d8f477, and
judged by `signoff run signoff/connection_table.toml --record` at 4d8f477,
whose figures are in `runs/signoff.csv`. Its detailed route, repair pass-through, fill and GDS ran with `THREADS=14` on
the command line, against the 6 that `flow/connection_table.mk` sets. The
partition's grid changed in a4adbec, and the top's stages read the same bundle
script, so `make` at the current commit builds both levels again from their
grids.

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

`make gds LEVEL=lookup_pipe` takes the partition from RTL to GDS (59 minutes
on 8 threads in run P5, 17 of them in detailed routing and 26 in the repair
round, which routes the design again).
`make abstract LEVEL=lookup_pipe VIEW_STAGE=finish` writes its views from the
routed database, one corner a session, and `make gds LEVEL=connection_table`
then builds the top. `make handoff LEVEL=...` writes a level's hand-off views
(GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, SDC by mode, rules
report and pin order) from its routed database to `build/LEVEL/handoff/`, and
`make handoff_check LEVEL=...` holds them to the layout (`doc/integration.rst`). Each stage saves a database under `build/LEVEL/` and
reruns only when the content of its inputs changes. `make signoff` runs all of
this from a clean checkout, then `signoff` on each level and the own checks
of `doc/checks.rst`. It has not been run to its end yet. The top's stages took
about 2 hours on 6 threads in run T19: 35 minutes in the tree stage, 2 in
global routing and 26 in detailed routing on 14 threads.

## Tools

The project needs the installed OpenROAD, Yosys, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the machine's `signoff` command, which is the project's sign-off. Only a
`signoff` verdict of SIGNOFF PASS counts as signed off.

## Test

The test command, which CI runs on every change:

    make ci
