# Grimma-OP

Grimma-OP is one slice of the line-lock ordering point of a CXL 3 shared-memory appliance. Eight slices, interleaved
by line address, sit between the host crossbar and the memory controllers. A slice orders conflicting writes to shared
lines: it back-invalidates every host that holds a line, grants the write to the memory controller once they have all
answered, and queues later writers behind it. The block `grimma_op` is one flat level in ASAP7 at 800 MHz (SS,
0.63 V, 100 C) with ten two-port SRAM macros, full scan in 16 chains, a March C- memory BIST and an IEEE 1149.1 TAP.
Release 1.3 is a faster grade of the same function at 900 MHz, in the same die and pins.

![Placed cells of the routed grimma_op](doc/layout.png)

The routed design of release 1.0 (runs signoff-5 and signoff-6), 165.888 by 103.68 um, without its wires: register
files dark, flops blue, other cells grey, pins red. The crossbar and AHB-Lite pins are on the north edge, the
memory-controller, TAP and scan pins on the south edge, the 288-bit pass-through bus runs from the flop column at the
west edge to the east edge, the lock-table and wait-list macros stand in columns on both sides with pin channels
between them, and the grant queue sits at the south centre. 39,966 cells, 5,984 um2 of cells and 2,715 um2 of macros;
setup +49.2 ps at SS and hold +12.6 ps at FF in every mode; no router, DRC or LVS fault. Release 1.1 keeps every
cell's place; its ECO added 44 cells and removed 12 inside the register file and the TAP (run eco-1). Release 1.2
keeps them too, less 2,320 hold buffers, with 738 buffers resized and 14 delay cells added (run recovery-1). Its
picture, drawn the same way from run recovery-1's DEF, is [doc/layout_release_1_2.png](doc/layout_release_1_2.png).
Release 1.3, the 900 MHz grade, is a layout of its own (run speed-7):
[doc/layout_release_1_3.png](doc/layout_release_1_3.png).

## Status

**Release 1.3** is the **900 MHz grade of revision B** (commit `408e8d5`, which records run speed-7's figures): revision B's RTL, bench and IDCODE laid out anew at 1.111 ns (`make grade-final`, settings in
`flow/config_900.mk` and `flow/grade_900.mk`) in release 1.2's die, pins and pin order, with its own configuration
`signoff/grimma_op_900.toml`. Sign-off gives **SIGNOFF PASS** (run speed-7, 30 checks, goals 13 of 13, 3 of 3 planted
faults): setup +83.3 ps at SS in func, capture and BIST, hold +5.2 ps at FF, 77.69 mW, a static drop of 2.02% on
VDD, 5,775.1 um2 of cells (49.37% of the die). Every project check passes on it, the clock slew at every pin of its
trees included (57.9 ps against 60 ps), its final netlist was proved equal to the RTL, and its pin order, LEF pins
and views are as release 1.2's. Its clock trees are sized for their edges (run speed-6): the grade's first layout
(run speed-5, recorded at `1fe9df6`) passed sign-off but reached 135.1 ps of clock slew at the register-file branch,
and is superseded; `1fe9df6` still builds it. Run signoff-10 is one `make signoff SIGNOFF_ARGS=--record` of
`408e8d5` from a clean clone with an empty build folder and HOME: it built releases 1.0, 1.1 and 1.2 byte for byte
(DEF sha256 `f42ec9f721fd`, `daf4ca6438b1`, `9c28182c5d89`) and the grade from nothing, byte for byte as run
speed-7's (`d657e2aec3e8`), gave SIGNOFF PASS in all four configurations with every project check, proof, pin order,
LEF pin and views check passing (the listed misses of releases 1.0 to 1.2 printed as such), and recorded figures
equal to those committed (145 min). `signoff run signoff/grimma_op_900.toml --release` on `408e8d5` gave **SIGNOFF
PASS** (31 checks, lock compared, record 18 of 18). Later commits change documents and run records, and once the
tree stage's scripts, which then wrote the same databases for release 1.0 and the grade (runs/signoff-10.rst).

**Open on releases 1.0 to 1.2**: the project's layout figures also read the clock slew at every pin of the clock
trees, and the register-file branch of these three layouts misses the 60 ps with 108.0 ps (pending list). The item
joined after their release runs and their layouts may not change; `make signoff` prints it as a listed miss on all
three. By the project's rule a release is signed off when sign-off passes and the project's checks pass, so this miss
stands against releases 1.0 to 1.2.

**Release 1.2** is **revision B after area and power recovery** (commit `bb7b470`), **signed off** (runs recovery-1
and signoff-8 in `runs/`). It has revision B's RTL, bench and IDCODE; a physical ECO on revision B's routed database
(`make recovery`) took 2,320 of its 3,637 hold buffers out where the routed parasitics show them unneeded, gave 738
of the kept ones the kit's delay cells and added 14 delay cells where the routed result left an end under 3 ps
(specification, section *Hold repair*). Clock tree, ports, pins, pin order, outline and every other cell are
revision B's. The cells now fill **49.44%** of the die, within the specification's 50% (run recovery-1), the
workload's power is 68.84 mW against revision B's 69.10 mW, and every margin holds: setup +49.1 ps at SS, hold
+1.6 ps at FF, +14.7 ps at TT and +24.2 ps at SS in every mode. In run recovery-1 the recovered layout gave
**SIGNOFF PASS** (30 checks, with `--record`), every project check passed on it (utilization judged against the
ceiling alone, with no pending row), its equivalence with revision B's RTL was proved, its pin order and LEF pins are
release 1.1's, and its views read back. `bb7b470` commits the figures that run recorded, nothing that a build reads
but the pending row's reason text; on it, `signoff run signoff/grimma_op_revb_recovery.toml --release` gave **SIGNOFF
PASS** (31 checks, record 18 of 18, 29 min 42 s). Run signoff-8 is one `make signoff SIGNOFF_ARGS=--record` of
`3c31d97` from a clean clone with an empty build folder and HOME; it rebuilt all three layouts byte for byte (release
1.2's DEF sha256 `9c28182c5d89`), gave SIGNOFF PASS in all three configurations with every project check, proof, pin
order, LEF pin and views check passing, and recorded release 1.2's figures equal to those committed (113 min,
runs/signoff-8.rst).

**Release 1.1** is **revision B** (commit `8853b14`, run signoff-7), and **release 1.0** (commit `7f51cc7`, run
signoff-6) stays signed off. The same `make signoff` still builds both byte for byte (DEF sha256 `daf4ca6438b1` and
`f42ec9f721fd`) and signs them off in their own configurations (runs signoff-8 to signoff-10). Revision B removes the event
counters' clock-ratio bound after a fabric reset (review row W-12) and reads IDCODE 32'h2475_2001. It is a functional
ECO on release 1.0's routed database (`make revb-eco`, run eco-1): `rtl/` and `tb/` stay as released, and `eco/revb`
holds the RTL and bench patches.

The pending list (`signoff/pending`) holds two project rows: the routed utilization of releases 1.0 and 1.1, 50.58%
and 50.59% of the die against the specification's 50% (releases 1.2 and 1.3 are judged without it), and the clock
slew at the register-file branch of releases 1.0 to 1.2 (release 1.3 is judged without it).

RTL freeze is declared at commit `8fdcb1d`, the last commit that changed `rtl/` or `macros/`. Later changes go
through `eco/` patches with a reason from a report, a review or a failing test.

## Releases

| item | release 1.3 (revision B, 900 MHz grade) | release 1.2 (revision B, recovered) | release 1.1 (revision B) | release 1.0 |
|---|---|---|---|---|
| commit | `408e8d5` (first recorded at `1fe9df6`, run speed-5, superseded) | `bb7b470` | `8853b14` | `7f51cc7` |
| sign-off configuration | `signoff/grimma_op_900.toml` (`grimma_op_900`) | `signoff/grimma_op_revb_recovery.toml` (`grimma_op_revb_recovery`) | `signoff/grimma_op_revb.toml` (`grimma_op_revb`) | `signoff/grimma_op.toml` (`grimma_op`) |
| runs | speed-1 (diagnosis), speed-2 to speed-4 (layouts), speed-5 (first sign-off), signoff-9 (clean `make signoff` and `--release` of speed-5's layout), speed-6 (clock edges), speed-7 (sign-off), signoff-10: `make signoff SIGNOFF_ARGS=--record` over the four layouts and `signoff run --release` | recovery-1 (diagnosis, plan, ECO, sign-off), signoff-8: `make signoff SIGNOFF_ARGS=--record` over the three layouts and `signoff run --release`; again SIGNOFF PASS in signoff-9 and signoff-10 | eco-1, signoff-7; again SIGNOFF PASS in signoff-8 to signoff-10 | signoff-6; again SIGNOFF PASS in signoff-7 to signoff-10 |
| verdicts | SIGNOFF PASS (30 checks, locked limits compared, goals 13 of 13, 3 of 3 planted faults), every project check passes, equivalence proved, pin order and LEF pins as release 1.2's, VIEWS PASS; `--release` SIGNOFF PASS (31 checks, record 18 of 18) | SIGNOFF PASS (30 checks, locked limits compared, goals 15 of 15, 3 of 3 planted faults), project checks pass, equivalence proved, pin order as released, LEF pins as release 1.1's, VIEWS PASS; `--release` SIGNOFF PASS (31 checks, record 18 of 18) | SIGNOFF PASS (30 checks), project checks pass, equivalence proved, pin order as released, VIEWS PASS; `--release` SIGNOFF PASS (31 checks) | SIGNOFF PASS (29 checks), project checks pass, VIEWS PASS; `--release` SIGNOFF PASS (30 checks) |
| layout | a new layout of revision B at 1.111 ns in release 1.2's die and pins (DEF sha256 `d657e2aec3e8`) | release 1.1's with 2,320 hold buffers removed, 738 resized, 14 delay cells added, 40 moved, 5,235 nets rerouted (DEF sha256 `9c28182c5d89`) | release 1.0's with 44 cells added, 12 removed, none moved, 107 nets rerouted (DEF sha256 `daf4ca6438b1`) | DEF sha256 `f42ec9f721fd` |
| utilization (cells and macros over the die) | 49.37% | 49.44% | 50.59% (listed miss) | 50.58% (listed miss) |
| views | `build/grade_900/views` | `build/recovery/views` | `build/revb/views` | `build/views` |
| IDCODE | 32'h2475_2001 | 32'h2475_2001 | 32'h2475_2001 | 32'h1475_2001 |
| core clock | 900 MHz (1.111 ns) | 800 MHz | 800 MHz | 800 MHz |
| counters after a fabric reset | as release 1.2 | any clock ratio, `fabric_clk` period below 14 `core_clk` periods | as release 1.2 | `core_clk` period below about twice the `fabric_clk` period (W-12) |

## Targets and results

### Release 1.3, the 900 MHz grade

From the sign-off of the grade's layout in run speed-7 (`signoff run signoff/grimma_op_900.toml --record` on the
layout of `c90c62e`) and the project's checks on it; run signoff-10, the clean `make signoff` of `408e8d5`, built the
same layout byte for byte and gave the same figures.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS with 5% OCV and uncertainty, every mode | 900 MHz (1.111 ns, 33.4 ps setup uncertainty) | setup +83.3 ps (func, capture, bist), +1,235.4 ps (shift) | speed-7 |
| hold at FF, TT and SS, every mode, 10 ps uncertainty in | met | +5.2 ps FF, +12.7 ps TT, +21.5 ps SS | speed-7 |
| placed timing at SS before detailed routing | at least +35 ps | +38.8 ps | speed-5, speed-7 (same placement) |
| operations and grants per 1000 cycles; uncontended latency | 1000, 1000; at most 7 cycles | 1000, 1000; 6 cycles | speed-7 (bench) |
| cells | about 48,000 | 32,488 synthesized, 37,737 final | speed-7 |
| cell area | at most 5,884.3 um2 (50% of the die less the macros) | 5,775.1 um2 | speed-7 goals |
| outline and utilization | release 1.2's die, 165.888 x 103.68 um; at most 50% | as release 1.2 (frozen check, goals); 49.37% routed | speed-7 |
| pins and pin order | release 1.2's | unchanged (frozen check, `make check-pin-order`); LEF size and 1,069 pins equal to release 1.2's | speed-7 |
| routing layers | signals M1 to M7, M8 and M9 power | met | speed-7 |
| SLVT share | at most 25% | 2.7% of cells | `make grade-checks` |
| static IR drop at the workload's power | 2.4% (3% at 1.25 times) | 2.02% VDD, 1.98% VSS (estimate: macros typical-only) | speed-7 |
| power of the workload at 900 MHz | 1.69 mW per register file | 77.69 mW: register files 66.59 (estimate), logic and clock 11.10 | speed-7 |
| skew, `core_clk` registers | 30 ps at SS and FF | 24.9 ps SS, 15.6 ps FF | `make grade-checks` |
| register files' clock lead | 50 ps SS, 27 ps FF, within 10 ps | 50.4 to 54.6 ps SS, 20.1 to 25.0 ps FF | `make grade-checks` |
| skew, `fabric_clk` and TCK registers | 30 ps | fabric 10.7 ps SS, 5.3 ps FF; TCK 1.5 ps SS, 10.9 ps FF | `make grade-checks` |
| clock slew at register pins (sign-off) | 60 ps | 22.1 ps | speed-7 |
| clock slew at every pin of the trees | 60 ps | 57.9 ps, 0 of 8,935 pins over | `make grade-checks` |
| `scan_en` reach, SS and FF | 2 ns | 1,050.5 ps SS, 488.0 ps FF | `make grade-checks` |
| 16 chains within 5 flops, lockups | | 445 to 446 flops along the tree's leaves, 1 lockup latch at the one clock change | `make grade-checks` |
| chain shift, BIST at 1.111 ns and four-state reset simulations on the final netlist | pass | pass | `make grade-checks` |
| coverage; mutants | 90%; 85% and 70% | 99.05% and 99.40%; 100% and 100% | speed-7 |
| own checks seen to fail on a planted fault | each | 3 of 3 (chain cut, cells over the ceiling, register-file lead) | speed-7 faults check |
| equivalence of the final netlist with revision B's RTL | proved | proved in about 10 s (`make grade-equivalence`), and sign-off's equiv and rtl checks | speed-7 |
| DRC, LVS, router violations | none | 0, pass, 0 | speed-7 |
| hand-off views, each read back | all | VIEWS PASS (`make grade-views` into `build/grade_900/views`) | speed-7 |

### Release 1.2

Release 1.2, from the sign-off of the recovered layout in run recovery-1 and in run signoff-8 (the clean
`make signoff` of commit `3c31d97`), which built the same layout byte for byte. Run recovery-1 sets release 1.1 and
release 1.2 side by side by mode and corner; release 1.1's figures are in run signoff-7.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS with 5% OCV and uncertainty, every mode | 800 MHz, and no worse than +44 ps for the recovery | setup +49.1 ps (func, capture, bist), +1,248.3 ps (shift) | recovery-1, signoff-8 |
| hold at FF, TT and SS, every mode, 10 ps uncertainty in | met | +1.6 ps FF, +14.7 ps TT, +24.2 ps SS | recovery-1, signoff-8 |
| placed timing before routing | WNS no worse than -62 ps | +82.2 ps at placement, +26.0 ps after the tree, +23.1 ps at global route (release 1.0's placement, which both ECOs keep) | flow of signoff-6 and signoff-8 |
| operations and grants per 1000 cycles | 1000, 1000 | 1000, 1000 | bench, `+test=workload` |
| uncontended latency | at most 7 cycles | 6 cycles | bench |
| counters after a fabric reset | within the interface's bound (12 `core_clk` plus 12 `fabric_clk` cycles) at any clock ratio | `+test=counter_restart` passes (fails on release 1.0's RTL, 311 errors) | bench, eco-1 |
| cells | about 48,000 | 32,451 synthesized, 37,692 placed (`TRACKER_DEPTH` 48, see below) | recovery-1 |
| recovery goals, set from the diagnosis and plan | removed 2,689, resized 945, added 189, moved 945, nets rerouted 9,914, cell area 5,884.3 um2, power under 69.09 mW | 2,320, 738, 14, 40, 5,235, 5,787.3 um2, 68.84 mW | recovery-1 goals and frozen checks |
| outline and utilization | 1.6:1; cells and macros at most 50% of the die | 165.888 x 103.68 um, as released; 49.44% routed | recovery-1 (`make checks`) |
| routing layers | signals M1 to M7, M8 and M9 power | met (sign-off routing check) | recovery-1 |
| SLVT share | at most 25% | 0.7% of cells | `make checks` |
| static IR drop at the workload's power | 2.4% (3% at 1.25 times) | 2.14% VDD, 2.07% VSS (estimate: macros typical-only) | recovery-1 |
| power of the workload | below release 1.1's 69.10 mW | 68.84 mW: combinational 2.32, sequential 4.79, clock 2.39, register files 59.35 (estimate) | recovery-1 |
| skew, `core_clk` registers, gated and ungated | 30 ps at SS and FF | 19.3 ps SS, 16.4 ps FF | `make checks` |
| register files' clock lead on the registers | 50 ps SS, 27 ps FF, within 10 ps | 48.2 to 50.9 ps SS, 18.3 to 30.6 ps FF | `make checks` |
| skew, `fabric_clk` and TCK registers | 30 ps | fabric 16.3 ps SS, 8.6 ps FF; TCK 2.6 ps SS, 5.0 ps FF | `make checks` |
| clock slew at register pins | 60 ps | 28.2 ps | recovery-1 |
| `scan_en` reach to every scan and test enable, SS and FF | 2 ns (integration notes, *Test*) | 928.7 ps SS, 416.0 ps FF | `make checks` |
| 16 chains within 5 flops, lockups | | 445 to 446 flops in revision B's order, 1 lockup latch at the one clock change | `make checks` |
| chain shift, BIST and four-state reset simulations on the final netlist | pass | pass | `make checks` |
| coverage | 90% lines and branches | 99.05% and 99.40% | recovery-1 |
| mutants | 85% and 70% | 100% and 100% | recovery-1 |
| own checks seen to fail on a planted fault | each | 3 of 3 in the recovery's configuration (chain cut, chain imbalance, cells over the ceiling) | recovery-1 faults check |
| equivalence of the final netlist with revision B's RTL | proved | proved in 14 s (`make recovery-equivalence`), and sign-off's equiv check | recovery-1 |
| pin order; LEF pins | as released; as release 1.1's | as `doc/pin_order.csv`; size and 1,069 pins equal to release 1.1's | recovery-1 |
| DRC, LVS, router violations | none | 0, pass, 0 | recovery-1 |
| hand-off views, each read back | all | GDS, LEF, Liberty, netlists, SPEF, SDC, DEF, database: VIEWS PASS | recovery-1 (`make views` into `build/recovery/views`) |

Timing, power and IR figures that involve the register-file macros rest on their typical-only Liberty views and are
estimates.

## Open items

| item | figure | cause and state |
|---|---|---|
| clock slew at every pin of the trees, releases 1.0 to 1.2 | 108.0 ps (13 of 8,537 tree pins over in release 1.2) against 60 ps | Each leaf buffer of their register-file branch drives both 25 fF clock pins of its macro and is sized for the arrival that gives the 50 ps lead, so its edges are slow. The item joined the layout figures after their release runs, and their layouts may not change. Listed in `signoff/pending`; sign-off's own clock slew at the register pins is 28.2 ps (release 1.2). Release 1.3 meets it with a branch sized for its edges and a tree aimed at 30 ps (57.9 ps, runs speed-6 and speed-7). |
| thinnest clock slew of release 1.3 | 57.9 ps against 60 ps at `clkbuf_leaf_0__08035_/A` | Met by 2.1 ps. A `BUFx5` that the tree builder chose behind a clock gate drives 16 fF; nothing in the flow sizes it again (run speed-7). |
| hold margin of release 1.3 | +5.2 ps at FF | Met with the 10 ps uncertainty in; the flow keeps 5 ps in hand and the routed ECO stage 3 ps (specification, section *Hold repair*). |
| planted faults of release 1.3's configuration | 3 (chain cut, cells over the ceiling, register-file lead) against release 1.0's 13 | The grade shares release 1.0's pin, outline and RTL checks, which release 1.0's configuration plants faults for. |
| utilization of releases 1.0 and 1.1 | 50.58% and 50.59% routed against 50% | One definition (cells with signal pins and macros over the die). The outline was fixed at freeze from run signoff-3's 5,863 um2 of cells; the frozen RTL routes to 5,984 um2, and neither released layout may change. Listed in `signoff/pending`; the check prints it as a listed miss. Release 1.2 meets it (49.44%, run recovery-1). |
| cell count | 32,451 (release 1.0: 32,343; release 1.3: 32,488) against about 48,000 | With `TRACKER_DEPTH` at its legal maximum of 48 the design holds what its function needs; nothing was added (specification, section *Floorplan*). |
| counter restart at slow `core_clk` | release 1.0 only | Release 1.0's counters may count a few events too many after a fabric reset with a `core_clk` period above about twice the `fabric_clk` period (review row W-12); revision B fixes it. Both revisions need the `fabric_clk` period below 14 `core_clk` periods (R3-3). |
| planted faults of the ECO configurations | 3 in revision B's and 3 in the recovery's, against release 1.0's 13 | Each ECO configuration damages its own netlist and DEF where its stage could (revision B: chain cut, weak `scan_en` tree, weak `fabric_clk` leaf; recovery: chain cut, unequal chains, cells over the ceiling); the pin-order, outline and RTL faults of release 1.0's configuration act on files and sources that the ECOs share or patch, and were not repeated. |
| hold margin of release 1.2 | +1.6 ps at FF (release 1.1: +12.6 ps) | Met with the 10 ps uncertainty in; the recovery keeps 5 ps in its model and 3 ps in its routed check (specification, section *Hold repair*). |
| hold buffers on logic pins | 576 kept in release 1.2 | Trees that feed a pin of logic stay as they were, because the plan's model would count a path through two trees twice (run recovery-1). |

Not run: the Murphi models in CI (`make model` takes about four minutes and runs outside CI); anything at chip level
(see the integration notes).

## Using the repository

The test command, which CI runs from a clean checkout (`.ci/run`), is

    make ci

It runs sign-off's lock, design, bench, mutants and coverage checks, then revision B's lock, design and bench checks
on the patched sources and the recovery's and the 900 MHz grade's lock and design checks, the flow through placement
(which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), the equivalence proof of the placed netlist against the RTL (anything but a proof fails), `signoff run
--early` on the placed DEF, the floorplan, pin order and scan check, the project's netlist checks on the placed
design, and then the grade's flow through placement with its floorplan check and `signoff run --early` on its placed
DEF. It took 12 min 19 s on a clean clone of commit 408e8d5 with an empty HOME, outside the project's usual folder
(so the lock checks had nothing to compare), while a clean `make signoff` shared the machine.

| target | what it does |
|---|---|
| `make sim RUN=test=workload`, `make sim-all` | one bench run, or all twelve, in the team's simulator |
| `make model` | the two Murphi protocol models (outside CI; needs Debian's rumur) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow up to a stage; each stage reruns only when its inputs' content changes |
| `make equivalence` | the placed netlist against the RTL |
| `make check-floorplan` | the placed design against the fixed outline, the floorplan, the pin order file and the scan targets |
| `make checks` | scan shift, BIST and four-state reset simulations on a netlist, and the layout figures (utilization, SLVT share, chains, skew by group, register-file lead) |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty per mode and corner, netlists, SPEF, SDC per mode, DEF), each read back |
| `make revb-eco` | revision B: patched sources in `build/revb`, their synthesis, the synthesized difference and the ECO on release 1.0's routed database, to GDS |
| `make revb-equivalence` | the ECO's netlist against revision B's RTL |
| `make recovery` | release 1.2: revision B's routed timing one corner at a time, the plan for its hold buffers and the ECO on its routed database, to GDS |
| `make recovery-diagnosis` | the diagnosis of revision B's hold buffers and power (`build/recovery/diagnosis.rpt`), after a sign-off run of revision B |
| `make recovery-equivalence` | the recovered netlist against revision B's RTL |
| `make signoff` | the four layouts to GDS, sign-off in each configuration, `make checks`, equivalence, pin order and `make views` on each final layout; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make grade-final` | the 900 MHz grade (release 1.3) from revision B's sources to GDS in `build/grade_900`; `grade-synth`, `grade-place` and the rest stop at a stage |
| `make grade-checks`, `grade-equivalence`, `grade-views` | the project's checks, the equivalence proof and the hand-off views of the grade's final layout |
| `make grade-diagnosis` | revision B's layout timed by path group at the grade's constraints (run speed-1) |
| `make ir-estimate` | static IR drop of the routed block with the specification's 1.5 mW per register file (integration notes, section *Power*) |
| `make check-pin-order PIN_ORDER_DEF=FILE` | a routed layout's pins against `doc/pin_order.csv` |
| `make pin-order PIN_ORDER_RUN=NAME` | the pin order file `doc/pin_order.csv` from the routed layout |
| `make doc/layout.png` | the picture above, from the routed DEF |
| `make doc/layout_release_1_2.png` | the same picture of release 1.2, from the recovered DEF |
| `make doc/layout_release_1_3.png` | the same picture of release 1.3, the 900 MHz grade |

The build folder `build/` is never committed; a link to a folder under /var/cache keeps long results.

## Tools

The project needs these installed tools: the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS
is signed off), synthesis, the router, the simulator and the equivalence checker named in [tools/](tools/README.rst),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, KLayout and Python 3, and Debian's rumur for the
models. Everything that names the synthesis, layout, simulation and equivalence tools lives in `tools/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file |
| `macros/` | simulation models of the two register-file macros, with the LEF's pins |
| `tb/` | the top-level testbench and its reference model |
| `tests/` | Murphi counterexamples as cases (`tests/cases/`), the netlist bench (`tests/netlist/`), planted faults for the project's own checks (`tests/faults/`) |
| `model/` | the Murphi message and pipeline models |
| `constraints/` | one SDC per mode (func, shift, capture, bist) and one for the flow, and the same at 900 MHz (`*_900.sdc`) |
| `flow/` | the flow's settings and Tcl hooks: floorplan, pins, grid, scan, clock tree, routing; the 900 MHz grade's settings (`config_900.mk`) and targets (`grade_900.mk`) |
| `scripts/` | the project's own checks and small generators |
| `eco/` | revision B's patches and functional ECO, and the recovery's diagnosis, plan and physical ECO (release 1.2), whose routed hold check the 900 MHz grade's flow also runs |
| `signoff/` | the sign-off configurations of the four releases, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, the design review table and the pin order file |
| `runs/` | the runs table and the records of the runs that decided something |

The design is one flat level, so no flat timing script across a hierarchy is needed.
