# Andijan-CT

Andijan-CT is the digest connection table with learning filter of a switch
load-balancer ASIC, built in ASAP7 at 1.0 GHz. It serves four ingress pipes
with one lookup per pipe per cycle: each lookup hashes its 296-bit flow key
with CRC-32 and CRC-32C, reads four ways of digest buckets, and returns hit and
pool version 9 cycles later. Misses pass a two-generation learning filter into
a 64-record learn queue that drains to the control plane, which answers with
inserts and deletes. The block is four hardened `lookup_pipe` partitions under
the `connection_table` top, with 47 SRAM macros.

![lookup_pipe after detailed routing, run P4](runs/pictures/lookup_pipe_routed.png)

The picture is one partition after detailed routing (run P4, supply nets
hidden): the four ways' bank columns at the west edge, back to back in the
middle and at the east edge, the version macro at the south end of the west
aisle, and the logic in the two aisles. The top after placement is in
`runs/pictures/connection_table_placed.png` (run T14).

## Status

Nothing is signed off. The partition is built to GDS and judged by a full
`signoff` run in both modes (run P4), which ends in SIGNOFF OPEN with 23 groups
passed, DRC, LVS, equivalence, gate-level simulation, crossings, bench,
coverage and mutants among them, and four groups open on the misses listed in
`signoff/pending`. Setup is met at SS and the routing markers
are gone. Its misses are 8.9 ps of hold at FF on six scan hops, clock pin slew
at 11 pins, three data pins over the slew limit, and the drop on VSS
(`runs/lookup_pipe-closure.rst`).

The top meets its placement goal (run T14, +0.4 ps at SS with ideal clocks)
on a 95 um north strip. Its clock trees so far put its registers at about
890 ps, and after the tree and repair setup is -229.3 ps, all from
`learn_ready` to the learn queue's output flops, with hold at -36.9 ps (run
T10). It has not been routed after a tree on the wider strip, so it has no
GDS or full `signoff` run, and flat timing, skew across the hierarchy, the
top's drop and the scan shift through the final top netlist are not measured
(`runs/connection_table-closure.rst`). Open items are in `signoff/pending`.
RTL freeze is not declared, because the top's RTL changed in this round for
its placement and the top has not been routed since.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | setup +0.09 ps at SS, hold -8.9 ps at FF (signoff) | P4 |
| Core clock, top | 1.0 GHz at SS | WNS +0.4 ps after placement, ideal clocks; -229.3 ps after a trial tree | T14, T10 |
| Lookup rate | 1 per pipe per cycle | 1.0 (`bench_lookup_rate`) | bench at cf08b2e |
| Lookup latency | at most 11 cycles | 9 (`bench_lookup_latency_cycles`) | bench at cf08b2e |
| Coverage | 90% of lines and branches | top 99.6% lines, 99.5% branches (at 66fe643); partition 100% and 100% | signoff coverage, P4 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30 and 19 of 20 (at cf08b2e); partition 30 of 30 and 19 of 20 | signoff mutants, P4 |
| Cells, partition | about 22,000 as placed | 30,823 routed, without fill and taps | P4 |
| Cells, top own | about 15,000 | 19,581 synthesized | T14 |
| Macros | 47 | 47 (4 x 9 + 11) | P4, T14 |
| Partition utilization | 52% at start, 65% routed | 54.6% routed (own check) | P4 |
| SLVT share | at most 35% | 0% | P4 |
| IR drop | 0.5% partition, 2.5% top | partition 0.504% VDD, 0.750% VSS; top not routed | P4 |
| Skew across hierarchy | 100 ps | partition alone 92 ps (signoff's `clock_skew_ns`); across levels not measured | P4 |
| Manufacturability rules | zero violations | partition: reserved tracks and padding clean, 57 clock wires off the trunk layers | P4 |
| North strip | no overflow | widest cut 1,384 wires, 26.8% of free tracks, no overflow at placement | T14 |

Run P4 was built on the partition flow of commit 15b9d5a, merged as 7a5f302 (partition RTL of
66fe643) and judged by `signoff run signoff/lookup_pipe.toml --record`, whose
figures are in `runs/signoff.csv`. T14 was placed at 8b22ba4 on the partition
views of run P3.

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

`make gds LEVEL=lookup_pipe` takes the partition from RTL to GDS (about 80
minutes on 8 threads, most of it in detailed routing).
`make abstract LEVEL=lookup_pipe VIEW_STAGE=finish` writes its views from the
routed database, one corner a session, and `make gds LEVEL=connection_table`
then builds the top. Each stage saves a database under `build/LEVEL/` and
reruns only when the content of its inputs changes. `make signoff` runs all of
this from a clean checkout, then `signoff` on each level and the own checks
of `doc/checks.rst`. It has not been run to its end yet, because the top has
not been routed after a tree on its current floorplan.

## Tools

The project needs the installed OpenROAD, Yosys, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the machine's `signoff` command, which is the project's sign-off. Only a
`signoff` verdict of SIGNOFF PASS counts as signed off.

## Test

The test command, which CI runs on every change:

    make ci
