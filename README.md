# Andijan-CT

Andijan-CT is the digest connection table with learning filter of a switch
load-balancer ASIC, built in ASAP7 at 1.0 GHz. It serves four ingress pipes
with one lookup per pipe per cycle: each lookup hashes its 296-bit flow key
with CRC-32 and CRC-32C, reads four ways of digest buckets, and returns hit and
pool version 9 cycles later. Misses pass a two-generation learning filter into
a 64-record learn queue that drains to the control plane, which answers with
inserts and deletes. The block is four hardened `lookup_pipe` partitions under
the `connection_table` top, with 47 SRAM macros.

![connection_table after detailed placement, run T1](runs/pictures/connection_table_placed.png)

The picture is the top after detailed placement (run T1, supply nets hidden):
the four partitions in a row on the south edge, the filter macros in the
middle of the north strip, and the learn queue macros in the east column.

## Status

Nothing is signed off. Both levels are placed; no level has a clock tree,
routing or GDS yet, and `signoff` has been run only in its function checks
and its early form. The partition meets its placement goal, and the top does
not yet: its worst paths are the reset gating of the ready and valid pins
(`runs/connection_table-trial.rst`). Open items are in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | WNS +66.5 ps after placement, ideal clocks | P2 |
| Core clock, top | 1.0 GHz at SS | WNS -432.4 ps after placement repair, ideal clocks | T2 |
| Lookup rate | 1 per pipe per cycle | 1.0 (`bench_lookup_rate`) | bench at 8e94277 |
| Lookup latency | at most 11 cycles | 9 (`bench_lookup_latency_cycles`) | bench at 8e94277 |
| Cells, partition | about 22,000 as placed | 25,766 placed, without taps | P2 |
| Cells, top own | about 15,000 | 18,634 synthesized | T1 |
| Macros | 47 | 47 (4 x 9 + 11) | P2, T1 |
| Partition utilization | 52% at start | 51.9% floorplan, 53.3% placed | P2 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 26 of 30 and 19 of 20; partition passes | at 8e94277 |
| SLVT share | at most 35% | 0% so far | P2 |
| IR drop | 0.5% partition, 2.5% top | not measured | |
| Skew across hierarchy | 100 ps | not measured, no clock tree | |
| Manufacturability rules | zero violations | not measured on a routed database | |

Run P2 was made at commit 72deba3, T1 at f74f514 and T2 at 8e94277.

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

`make place LEVEL=lookup_pipe` takes the partition from RTL to detailed
placement in about 7 minutes on 8 threads. `make abstract LEVEL=lookup_pipe`
writes its views, and `make place LEVEL=connection_table` then places the top.
Each stage saves a database under `build/LEVEL/` and reruns only when the
content of its inputs changes.

## Tools

The project needs the installed OpenROAD, Yosys, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the machine's `signoff` command, which is the project's sign-off. Only a
`signoff` verdict of SIGNOFF PASS counts as signed off.

## Test

The test command, which CI runs on every change:

    make ci
