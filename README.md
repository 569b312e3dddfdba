# Andijan-CT

Andijan-CT is the digest connection table with learning filter of a switch
load-balancer ASIC, built in ASAP7 at 1.0 GHz. It serves four ingress pipes
with one lookup per pipe per cycle: each lookup hashes its 296-bit flow key
with CRC-32 and CRC-32C, reads four ways of digest buckets, and returns hit and
pool version 9 cycles later. Misses pass a two-generation learning filter into
a 64-record learn queue that drains to the control plane, which answers with
inserts and deletes. The block is four hardened `lookup_pipe` partitions under
the `connection_table` top, with 47 SRAM macros.

![lookup_pipe after detailed routing, run P5](runs/pictures/lookup_pipe_routed.png)

The picture is one partition after detailed routing and the repair round
(run P5, supply nets hidden, written by `scripts/routed_picture.tcl`): the
four ways' bank columns at the west edge, back to back in the middle and at
the east edge, the version macro at the south end of the west aisle, and the
logic in the two aisles. The top after placement is in
`runs/pictures/connection_table_placed.png` (run T14).

## Status

Nothing is signed off. The partition is built to GDS from an empty build
folder and judged by a full `signoff` run in both modes (run P5), which ends
in SIGNOFF OPEN with 24 groups passed, DRC, LVS, routing, clocks,
equivalence, gate-level simulation, crossings, bench, coverage and mutants
among them. Open are one setup endpoint at -0.6 ps, one hold endpoint at
-1.3 ps, two pins at 374.5 ps of slew, and IR drop of 0.644% against 0.5%
(`runs/lookup_pipe-closure.rst`, `signoff/pending`).

The top is placed within its goal and has its own tree stage, which clocks
the top's registers from about 690 to 830 ps at SS and the partitions'
registers within about 13 ps of the top's mean (run T17). It is not routed:
global routing after the tree leaves 1,066 overflows after 100 rounds (T16)
and 2,374 after ten (T17), on M6 and M7 above all. About 1,000 of the
congested gcells lie over pipe3, crossed straight by four nets whose
repeaters or clock chain buffers were legalized to its two sides; the rest
lie around the filter macros in the strip's middle. Keeping cells and port
buffers out of the rows below the partitions only brought the count to 1,956
(T18).
After the tree, setup misses by 246 ps from `learn_ready`, whose shared net
takes hold cells. So the top has no GDS and no full `signoff` run, and flat
timing, skew across the hierarchy, the top's drop and the scan shift through
a final top netlist are not measured (`runs/connection_table-closure.rst`).
RTL freeze is not declared. The learn queue's output stage has since been
reworked so that `learn_ready` reaches only one flop, but that RTL has not
been through the top's flow yet, and the top has not been routed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | setup -0.6 ps at SS, hold -1.3 ps at FF, one endpoint each (signoff) | P5 |
| Core clock, top | 1.0 GHz at SS | WNS -49.8 ps after placement, ideal clocks; -246.1 ps after the tree | T17 |
| Lookup rate | 1 per pipe per cycle | 1.0 (`bench_lookup_rate`) | signoff bench, P5 |
| Lookup latency | at most 11 cycles | 9 (`bench_lookup_latency_cycles`) | signoff bench, P5 |
| Coverage | 90% of lines and branches | top 99.6% lines, 99.5% branches (at 66fe643); partition 100% and 100% | signoff coverage, P5 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30 and 19 of 20 (at cf08b2e); partition 100% and 95% | signoff mutants, P5 |
| Cells, partition | about 22,000 as placed | 31,034 routed, without fill and taps | P5 |
| Cells, top own | about 15,000 | 19,581 synthesized | T14 |
| Macros | 47 | 47 (4 x 9 + 11) | P5, T17 |
| Partition utilization | 52% at start, 65% routed | 54.7% routed (own check) | P5 |
| SLVT share | at most 35% | 0% | P5 |
| IR drop | 0.5% partition, 2.5% top | partition 0.644% VDD, 0.580% VSS; top not routed | P5 |
| Skew across hierarchy | 100 ps | partition alone 82.7 ps (signoff's `clock_skew_ns`); top's tree estimate 690 to 831 ps; across levels not measured | P5, T17 |
| Manufacturability rules | zero violations | partition: reserved tracks and padding clean, 85 clock wires off the trunk layers | P5 |
| North strip | no overflow | no overflow at placement (T14); after the tree the top overflows on M6 and M7 | T14, T16 |

Run P5 was built at a4a1b92 (partition RTL of 66fe643) and judged by
`signoff run signoff/lookup_pipe.toml --record` at 1fa2058, whose figures are
in `runs/signoff.csv`. T16 and T17 were placed and given their trees on P5's
views at c76e7a7 and 519b535.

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
then builds the top. Each stage saves a database under `build/LEVEL/` and
reruns only when the content of its inputs changes. `make signoff` runs all of
this from a clean checkout, then `signoff` on each level and the own checks
of `doc/checks.rst`. It has not been run to its end yet, because the top's
global routing overflows.

## Tools

The project needs the installed OpenROAD, Yosys, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the machine's `signoff` command, which is the project's sign-off. Only a
`signoff` verdict of SIGNOFF PASS counts as signed off.

## Test

The test command, which CI runs on every change:

    make ci
