# Andijan-CT

Andijan-CT is the digest connection table with learning filter of a switch
load-balancer ASIC, built in ASAP7 at 1.0 GHz. It serves four ingress pipes
with one lookup per pipe per cycle: each lookup hashes its 296-bit flow key
with CRC-32 and CRC-32C, reads four ways of digest buckets, and returns hit and
pool version 9 cycles later. Misses pass a two-generation learning filter into
a 64-record learn queue that drains to the control plane, which answers with
inserts and deletes. The block is four hardened `lookup_pipe` partitions under
the `connection_table` top, with 47 SRAM macros.

![connection_table after detailed routing, run T34](runs/pictures/connection_table_routed.png)

The picture is the top of run T34 after its touch-up round (supply nets
hidden, written by `scripts/routed_picture.tcl` at 0.5 um a pixel): the four
`lookup_pipe` partitions in a row along the south edge with the port buffer
rows below them, the 77 um strip along the north with the six filter macros
against the north edge, the learn queue's five macros in the east column,
and the APB pins on the west edge. One partition after detailed routing is in
`runs/pictures/lookup_pipe_routed.png` (run P8).

## Current state

No release has been made. Both levels give SIGNOFF PASS with `signoff run
signoff/NAME.toml --record`:

| Level | Run | Built at | `signoff --record` |
|---|---|---|---|
| `lookup_pipe` | P10 | 9dab31b from global route on, grid at 9f6bb11 | SIGNOFF PASS, 28 groups passed (at 9dab31b, d7e96a9, f7afae6, e11037d, f937fd9 and 792671a) |
| `connection_table` | T34 | 792671a from synthesis on P10's views, 10 threads; GDS stage again at 2ad6429 | SIGNOFF PASS, 29 groups passed (at 2ad6429) |

T34's layout is the one that 792671a's flow built. The GDS stage of 2ad6429
only adds the labels that the DEF reader left off the 0.04 um end pieces of
the M8 and M9 supply straps, which the hand-off LEF check needs. From
792671a's own checkout the same layout passed every group but the slack
group, which failed only because that checkout's pending list still held a
row for the top's setup miss of T33. Setup is +7.3 ps at SS, hold +9.8 ps at
FF, port skew 32.6 ps, clock pin slew 56.5 ps at TT, and the drop 2.32% on VDD
and 1.84% on VSS (`runs/connection_table-tree.rst`, run T34). Earlier top runs
are in `runs/runs.rst`.

RTL freeze: the RTL is frozen at 792671a, the RTL that P10 and T34 are signed
off on. A later RTL change needs a reason from a report, a review or a failing
test.

The partition's tree has its gates cloned at their register groups and its
memories on a branch of their own, 305.8 ps of insertion delay at SS spread
over 45.1 ps (`runs/lookup_pipe-closure.rst`). The top has one clock tree
with a tap above each partition, a branch down the east column for the insert
and learn pins, a branch of their own for the learn queue's memories, clock
gates cloned per register group, and SLVT buffers and gates below the taps.
T34's tree stage placed each partition's registers within 9.6 ps of the top's
registers at its tap at SS and FF. The insert path runs through five register
stages along the strip and the east column, each pipe takes the reset from a
synchronizer in the strip's first rows above it, and the arbiter registers
its grant one cycle ahead with a copy for each quarter of the candidate mux.
The top's flow ends with the touch-up round, which repairs on the repair
round's extraction and routes in sessions of its own.

What is closed: RTL, bench (with the insert rates), coverage, mutants,
equivalence, gate-level simulation, constraints, placement, routing, LVS,
DRC, IR drop and every other `signoff` group at both levels; the hand-off
views with their LEF and netlist checks at both levels (P10, and T34 with the
GDS of 2ad6429; `make handoff`, `make handoff_check`, `doc/integration.rst`).

What is open (`signoff/pending`):

- Four checks were weaker than the sign-off above, and T34's figures do not
  cover their mends, since no top has been built since. The reset assertion
  check holds `insert_ready` to 500 ps and `learn_valid` to 450 ps of `rst_n`
  at SS, and the placement stage drives `rst_n` to `east_reset_sync` by the
  strong-buffer chain (cece021). The Liberty views carried each output's
  clock-to-output from its latest path only, so the top timed hold from the
  latest launching register. `flow/abstract.tcl` now adds an early arc to each
  output, and the Liberty check compares every port arc early and late, at SS
  and FF, at both levels. On P11's routed database the views written without
  the early arc are too optimistic on all 784 early arcs, by up to 35.5 ps at
  SS and 17.1 ps at FF. The shift constraints hold the scan flops' SE pins
  rather than the port, and the hand-off check fails on an unconstrained
  endpoint in either mode. `make signoff` ends with `make signoff_summary`,
  which fails unless both levels give SIGNOFF PASS and every own check passes.
- The partition was rebuilt from synthesis at 2ccbf83 as run P11 (45 minutes
  on 12 threads), and `signoff run` without `--record` gives SIGNOFF PASS with
  29 groups and P10's figures, setup +18.7 ps and hold +11.0 ps
  (`runs/lookup_pipe-closure.rst`). Its views, own checks and a top on it
  were not run.

- Rule (c), a three-attempt miss at both levels. In the partition 64 clock
  wires lie off M5 and M6 outside pin access (P10). The lifted guides in the
  flow, a reroute of the offending nets (P7) and the local trunk pass with the
  reroute guided along each net's own route (P10L2, 47 wires, timing
  unchanged, not in the default flow) did not close it. At the top 225 wires
  lie off M6 and M7 (T34). The lifted guides, the trunk reroute (T30r, 173 to
  108 wires, 27.4 ps of setup lost) and the local trunk pass (T31c, 232 to
  138) did not close it. The local pass with the route-guided reroute on T34's
  repair round (run T34L) leaves 142 wires, with setup +0.8 ps at SS on the
  flow's extraction. Reserved tracks and padding are clean at both levels.
- Flat timing at FF misses hold by 4.7 ps on 3 paths from the partitions'
  candidate registers into the holding blocks, in both modes (T34, own
  check). Signoff, which times the top through the partition's Liberty view,
  passes them at +9.8 ps, so the view gives these outputs about 14.5 ps more
  early margin than the partition's own tree and wire. Setup passes flat at
  +7.3 ps at SS (func) and +584.5 ps (shift).
- Cells: the four partitions and the top place 153,884 cells against the
  requirements' about 103,000 (T34). The specification's level table gives
  the breakdown by kind (`scripts/cell_kinds.tcl`).
- Mutants at the top: 86.7% (26 of 30) against 85%. The survivors cannot be
  seen at the ports (`doc/verification.rst`).
- `make signoff` from a clean checkout and `signoff --release` have not been
  run, so no release is made.
- Shift mode under the present shift constraints, which hold `scan_enable`
  at the scan flops' SE pins so that the registers behind clock gates are
  timed, has not been signed off at either level. P10 and T34 were judged
  with the value held at the port, which left those registers unclocked. On
  the partition's routed netlist of the current layout run and the top's scan
  netlist the new constraints leave no endpoint unconstrained, where the old
  ones left 9,736 and 5,138 (`doc/checks.rst`).
- The register block's `cleared` flag and its copy for the router are one
  flop in 792671a's netlist, because both sit in one kept always block and
  synthesis merges equal flops. T34 meets timing with the one flop, so the
  frozen RTL keeps it.
- The local trunk pass with the route-guided reroute (P10L2, T34L) is not in
  the default flow; putting it there needs a run of both levels at one commit.

Own checks on T34: scan shift, four-state reset, partition crossings, the
skew across the hierarchy (79.2 ps of 100 over 27,457 flops), the reset
assertion (433.0 ps of 550), the interface clock paths and the SLVT share
(2.2%, 712 of 32,168 cells) pass; flat timing passes at SS and misses hold by
4.7 ps at FF in both modes; the rules report fails rule (c) with 225 wires. Own checks on
P10: scan shift, four-state reset, SLVT share, utilization and supply bends
pass; the rules report fails rule (c).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | setup +18.7 ps at SS, hold +11.0 ps at FF (signoff) | P10 |
| Core clock, top | 1.0 GHz at SS | setup +7.3 ps at SS, hold +9.8 ps at FF (signoff); flat across the hierarchy +7.3 ps at SS and -4.7 ps of hold at FF on 3 paths (own check) | T34 |
| Lookup rate | 1 per pipe per cycle | 1.0 (`bench_lookup_rate`) | signoff bench, P8 |
| Lookup latency | at most 11 cycles | 9 (`bench_lookup_latency_cycles`) | signoff bench, P8 |
| Learn beat rate | one beat per cycle | 1.0 (`bench_learn_beat_rate`) | signoff bench at 6d7c707 |
| Insert rates | as in the specification | every rate within its allowance, for example 1/7 per pipe for distinct buckets and 1 per cycle over four pipes for merged updates (`bench_insert_rate_*`) | signoff bench, P8 |
| Coverage | 90% of lines and branches | top 99.6% and 99.5%, partition 100% and 100% | signoff coverage, T34; P10 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 86.7% and 95% in control; partition 30 of 30 and 19 of 20 | signoff mutants, T34; P10 |
| Die area | 31,500 um2 partition, 200,000 um2 top | 31,244.5 um2; 199,613 um2 (672.912 x 296.64 um) | P10, T34 |
| Cells, partition | about 22,000 as placed | 30,429 routed, without fill and taps (22,235 logic cells and flops) | P10 |
| Cells, top own | about 15,000 | 32,168 routed, without fill and taps (21,978 logic cells and flops); 153,884 for the block against about 103,000 | T34 |
| Macros | 47 | 47 (4 x 9 + 11) | P8, T25 |
| Partition utilization | 52% at start, 65% routed | 54.4% routed (own check) | P10 |
| Partition insertion delay | at most 350 ps at SS, spread at most 50 ps | 305.8 ps, 284.3 to 329.4 ps (view report) | P8 |
| SLVT share | at most 35% | partition 0%, top 2.2% (712 of 32,168 cells, own check) | P10, T34 |
| IR drop | 0.5% partition, 2.5% top | partition 0.390%; top VDD 2.32% at pipe 0's pins and VSS 1.84% | P10, T34 |
| Port skew | 50 ps | partition 22.5 ps; top 32.6 ps at SS | P10, T34 |
| Skew across hierarchy | 100 ps | 79.2 ps at SS over 27,457 flops (own check; T32c 60.5 ps) | T34 |
| Reset assertion | ready within 600 ps and valid within 550 ps of `rst_n` at SS | worst `result3_valid` 433.0 ps (own check) | T34 |
| Manufacturability rules | zero violations | reserved tracks and padding clean at both levels; clock wires off the trunk layers: 64 (partition), 225 (top) | P10, T34 |
| DRC and LVS | clean | clean at both levels | P10, T34 |
| North strip | no overflow | no overflow at global route, 0 router violations | T34 |

The runs are described in `runs/lookup_pipe-closure.rst` (P4 to P10),
`runs/connection_table-tree.rst` (T21 to T34) and `runs/connection_table-release.rst` (T20), and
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
then builds the top, whose flow ends with the touch-up round (`make touchup`)
before the final stage. `make handoff LEVEL=...` writes a level's hand-off views
(GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, SDC by mode, rules
report and pin order) from its routed database to `build/LEVEL/handoff/`, and
`make handoff_check LEVEL=...` holds them to the layout (`doc/integration.rst`). Each stage saves a database under `build/LEVEL/` and
reruns only when the content of its inputs changes. `make signoff` runs all of
this, then `signoff` on each level and the own checks of `doc/checks.rst`,
and ends with `make signoff_summary`, which exits non-zero unless both levels
give SIGNOFF PASS and every own check passes.
The top takes 12 threads (`flow/connection_table.mk`). Run T32 reached its
tree stage in 17 minutes, 6.5 of them in global placement and 5 in the grid
stage; the tree stage took 13 minutes, detailed routing 33, the repair round
33 and the touch-up round 30 over two route attempts.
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
