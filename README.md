# Andijan-CT

Andijan-CT is the digest connection table with learning filter of a switch
load-balancer ASIC, built in ASAP7 at 1.0 GHz. It serves four ingress pipes
with one lookup per pipe per cycle: each lookup hashes its 296-bit flow key
with CRC-32 and CRC-32C, reads four ways of digest buckets, and returns hit and
pool version 9 cycles later. Misses pass a two-generation learning filter into
a 64-record learn queue that drains to the control plane, which answers with
inserts and deletes. The block is four hardened `lookup_pipe` partitions under
the `connection_table` top, with 47 SRAM macros.

![lookup_pipe after detailed routing, run P3](runs/pictures/lookup_pipe_routed.png)

The picture is one partition after detailed routing (run P3, supply nets
hidden): the four ways' bank columns at the west edge, back to back in the
middle and at the east edge, the version macro at the south end of the west
aisle, and the logic in the two aisles. The top after placement is in
`runs/pictures/connection_table_placed.png` (run T3).

## Status

Nothing is signed off. The partition is built to GDS and has had a full
`signoff` run in both modes, which ends in SIGNOFF FAIL with 21 groups passed
(DRC, LVS, equivalence, gate-level simulation, crossings, bench, coverage and
mutants among them). Its misses are 95 ps of setup on two input budgets, the
drop, clock port skew and slew, and four routing markers at the bank macros'
bottom read pins (`runs/lookup_pipe-route.rst`). The top is placed, 83 ps short
of its placement goal, and has a first clock tree (run T4, setup -455 ps after
repair) whose own registers still spread over 343 ps
(`runs/connection_table-route.rst`). It has no routed database, GDS or full
`signoff` run yet, so flat timing and skew across the
hierarchy are not measured. Open items are in `signoff/pending`. RTL freeze is
not declared, because these runs still call for RTL changes at the partition's
update inputs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | setup -95.0 ps, hold +1.7 ps at FF (signoff) | P3 |
| Core clock, top | 1.0 GHz at SS | WNS -132.6 ps after placement, ideal clocks | T3 |
| Lookup rate | 1 per pipe per cycle | 1.0 (`bench_lookup_rate`) | bench at 75332cb |
| Lookup latency | at most 11 cycles | 9 (`bench_lookup_latency_cycles`) | bench at 75332cb |
| Coverage | 90% of lines and branches | top 99.6% lines, 99.5% branches (at 66fe643); partition 100% and 100% | signoff coverage, P3 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30 and 19 of 20 (at 75332cb); partition 30 of 30 and 19 of 20 | signoff mutants, P3 |
| Cells, partition | about 22,000 as placed | 30,681 routed, without fill and taps | P3 |
| Cells, top own | about 15,000 | 19,466 synthesized | T3 |
| Macros | 47 | 47 (4 x 9 + 11) | P3, T3 |
| Partition utilization | 52% at start, 65% routed | 55.1% routed (signoff) | P3 |
| SLVT share | at most 35% | 0% | P3 |
| IR drop | 0.5% partition, 2.5% top | partition 0.77% VDD, 0.65% VSS; top not routed | P3 |
| Skew across hierarchy | 100 ps | partition alone 128 ps (signoff's `clock_skew_ns`); across levels not measured | P3 |
| Manufacturability rules | zero violations | partition: reserved tracks and padding clean, 102 clock wires off the trunk layers | P3 |
| North strip | no overflow | widest cut 1,497 wires, 36.7% of free tracks, no overflow | T3 |

Run P3 was built on the flow of commit 75332cb (partition RTL of 66fe643) and
judged by `signoff run signoff/lookup_pipe.toml --record`, whose figures are in
`runs/signoff.csv`. T3 was placed at 75332cb.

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
of `doc/checks.rst`. It has not been run to its end yet, because the top does
not route yet.

## Tools

The project needs the installed OpenROAD, Yosys, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the machine's `signoff` command, which is the project's sign-off. Only a
`signoff` verdict of SIGNOFF PASS counts as signed off.

## Test

The test command, which CI runs on every change:

    make ci
