# Grimma-OP

Grimma-OP is one slice of the line-lock ordering point of a CXL 3 shared-memory appliance. Eight slices, interleaved
by line address, sit between the host crossbar and the memory controllers. A slice orders conflicting writes to shared
lines: it back-invalidates every host that holds a line, grants the write to the memory controller once they have all
answered, and queues later writers behind it. The block `grimma_op` is one flat level in ASAP7 at 800 MHz (SS,
0.63 V, 100 C) with ten two-port SRAM macros, full scan in 16 chains, a March C- memory BIST and an IEEE 1149.1 TAP.

![Placed cells of the routed grimma_op](doc/layout.png)

The routed design of release 1.0 (runs signoff-5 and signoff-6), 165.888 by 103.68 um, without its wires: register
files dark, flops blue, other cells grey, pins red. The crossbar and AHB-Lite pins are on the north edge, the
memory-controller, TAP and scan pins on the south edge, the 288-bit pass-through bus runs from the flop column at the
west edge to the east edge, the lock-table and wait-list macros stand in columns on both sides with pin channels
between them, and the grant queue sits at the south centre. 39,966 cells, 5,984 um2 of cells and 2,715 um2 of macros;
setup +49.2 ps at SS and hold +12.6 ps at FF in every mode; no router, DRC or LVS fault. Release 1.1 keeps every
cell's place; its ECO added 44 cells and removed 12 inside the register file and the TAP (run eco-1).

## Status

**Release 1.1** is **revision B** (commit `8853b14`), **signed off** (run signoff-7 in `runs/`). From a clean clone of
`8e6190f` with an empty build folder and HOME, one `make signoff SIGNOFF_ARGS=--record` built release 1.0's layout,
then revision B's ECO on it, and gave **SIGNOFF PASS** in both configurations in every mode at both corners, with
every project check passing on both final layouts (utilization is the one listed miss, below), revision B's
equivalence proved, its pin order unchanged and both sets of hand-off views read back. `8853b14` commits the figures
that run recorded for revision B and the pending row's reason text, nothing that a build reads; in the same folder moved to it, `signoff
run signoff/grimma_op_revb.toml --release` gave **SIGNOFF PASS** (31 checks, record 18 of 18). Revision B removes the
event counters' clock-ratio bound after a fabric reset (review row W-12) and reads IDCODE 32'h2475_2001. It is a
functional ECO on release 1.0's routed database (`make revb-eco`, run eco-1): `rtl/` and `tb/` stay as released, and
`eco/revb` holds the RTL and bench patches.

**Release 1.0** (commit `7f51cc7`, run signoff-6) stays signed off, and the same `make signoff` still builds it byte
for byte (DEF sha256 `f42ec9f721fd`) and signs it off: in run signoff-7 its configuration gave SIGNOFF PASS, and
`--release` on `8853b14` SIGNOFF PASS (30 checks).

The pending list (`signoff/pending`) holds one project row: the routed utilization, 50.58% (release 1.0) and 50.59%
(revision B) of the die against the specification's 50% under its one definition (specification, section
*Floorplan*).

RTL freeze is declared at commit `8fdcb1d`, the last commit that changed `rtl/` or `macros/`. Later changes go
through `eco/` patches with a reason from a report, a review or a failing test.

## Releases

| item | release 1.1 (revision B) | release 1.0 |
|---|---|---|
| commit | `8853b14` | `7f51cc7` |
| sign-off configuration | `signoff/grimma_op_revb.toml` (`grimma_op_revb`) | `signoff/grimma_op.toml` (`grimma_op`) |
| runs | eco-1 (the ECO), signoff-7: `make signoff SIGNOFF_ARGS=--record` (64 min on 8 threads, both revisions) and `signoff run --release` | signoff-6: `make signoff SIGNOFF_ARGS=--record` (37 min) and `signoff run --release` (29 min) |
| verdicts | SIGNOFF PASS (30 checks, locked limits compared, 3 of 3 planted faults), project checks pass, equivalence proved, pin order as released, VIEWS PASS; `--release` SIGNOFF PASS (31 checks) | SIGNOFF PASS (29 checks), project checks pass, VIEWS PASS; `--release` SIGNOFF PASS (30 checks); again SIGNOFF PASS in signoff-7 |
| layout | release 1.0's with 44 cells added, 12 removed, none moved, 107 nets rerouted (DEF sha256 `daf4ca6438b1`) | DEF sha256 `f42ec9f721fd` |
| views | `build/revb/views` | `build/views` |
| IDCODE | 32'h2475_2001 | 32'h1475_2001 |
| counters after a fabric reset | any clock ratio, `fabric_clk` period below 14 `core_clk` periods | `core_clk` period below about twice the `fabric_clk` period (W-12) |

## Targets and results

Release 1.1 (revision B), from run signoff-7 (the clean `make signoff` of commit `8e6190f` and `--release` on
`8853b14`). Release 1.0's figures in the same run are those of signoff-6; run eco-1 sets both side by side by mode and
corner.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS with 5% OCV and uncertainty, every mode | 800 MHz | setup +49.2 ps (func, capture, bist), +1,248.4 ps (shift) | signoff-7 |
| hold at FF, every mode | met | +12.6 ps | signoff-7 |
| placed timing before routing | WNS no worse than -62 ps | +82.2 ps at placement, +26.0 ps after the tree, +23.1 ps at global route (release 1.0's placement, which revision B keeps) | flow of signoff-6 and signoff-7 |
| operations and grants per 1000 cycles | 1000, 1000 | 1000, 1000 | signoff-7 bench, `+test=workload` |
| uncontended latency | at most 7 cycles | 6 cycles | signoff-7 bench |
| counters after a fabric reset | within the interface's bound (12 `core_clk` plus 12 `fabric_clk` cycles) at any clock ratio | `+test=counter_restart`: the W-12 case and core periods 2 to 10 times the fabric period at eight phases pass (fail on release 1.0's RTL, 311 errors) | signoff-7 bench, eco-1 |
| cells | about 48,000 | 32,451 synthesized, 39,998 placed (`TRACKER_DEPTH` 48, see below) | signoff-7 |
| ECO goals, set from the synthesized difference | cells added 86, removed 24, moved 0, nets rerouted 352 | 44, 12, 0, 107 (0 resized) | signoff-7 frozen and goals checks |
| outline | 1.6:1, 50% | 165.888 x 103.68 um fixed; cells and macros over the die 48.0% placed, 50.59% routed (a listed miss, see below) | signoff-7 |
| routing layers | signals M1 to M7, M8 and M9 power | met (sign-off routing check) | signoff-7 |
| SLVT share | at most 25% | 0.6% of cells | `make checks`, signoff-7 |
| static IR drop at the workload's power | 2.4% (3% at 1.25 times) | 2.15% VDD, 2.07% VSS (estimate: macros typical-only) | signoff-7 |
| power of the workload | | 69.1 mW: logic 7.36, clock 2.39, register files 59.35 (estimate) | signoff-7 |
| skew, `core_clk` registers, gated and ungated | 30 ps at SS and FF | 19.2 ps SS, 16.4 ps FF | `make checks`, signoff-7 |
| register files' clock lead on the registers | 50 ps SS, 27 ps FF, within 10 ps | 48.2 to 50.9 ps SS, 18.3 to 30.6 ps FF | `make checks`, signoff-7 |
| skew, `fabric_clk` and TCK registers | 30 ps | fabric 16.4 ps SS, 8.7 ps FF; TCK 2.6 ps SS, 5.0 ps FF | `make checks`, signoff-7 |
| clock slew at register pins | 60 ps | 28.1 ps | signoff-7 |
| `scan_en` reach to every scan and test enable, SS and FF | 2 ns (integration notes, *Test*) | 930.1 ps SS, 421.4 ps FF | `make checks`, signoff-7 |
| 16 chains within 5 flops, lockups | | 445 to 446 flops, 1 lockup latch at the one clock change | `make checks`, signoff-7 |
| chain shift, BIST and four-state reset simulations on the final netlist | pass | pass | `make checks`, signoff-7 |
| coverage | 90% lines and branches | 99.05% and 99.40% | signoff-7 |
| mutants | 85% and 70% | 100% (30 of 30), 100% (20 of 20) | signoff-7 |
| own checks seen to fail on a planted fault | each | 3 of 3 caught in revision B's configuration, 13 of 13 in release 1.0's | signoff-7 faults checks |
| equivalence of the final netlist with revision B's RTL | proved | proved in 14 s (`make revb-equivalence`), and sign-off's equiv check | signoff-7 |
| pin order | as released | as `doc/pin_order.csv` | signoff-7 |
| DRC, LVS, router violations | none | 0, pass, 0 | signoff-7 |
| hand-off views, each read back | all | GDS, LEF, Liberty, netlists, SPEF, SDC, DEF, database: VIEWS PASS | signoff-7 (`make views` into `build/revb/views`) |

Timing, power and IR figures that involve the register-file macros rest on their typical-only Liberty views and are
estimates.

## Open items

| item | figure | cause and state |
|---|---|---|
| utilization | 50.59% routed (release 1.0: 50.58%) against 50% | One definition (cells with signal pins and macros over the die). The outline was fixed at freeze from run signoff-3's 5,863 um2 of cells; the frozen RTL routes to 5,984 um2, and neither release 1.0's layout nor revision B's frozen placement may change. Listed in `signoff/pending`; the check prints it as a listed miss. |
| cell count | 32,451 (release 1.0: 32,343) against about 48,000 | With `TRACKER_DEPTH` at its legal maximum of 48 the design holds what its function needs; nothing was added (specification, section *Floorplan*). |
| counter restart at slow `core_clk` | release 1.0 only | Release 1.0's counters may count a few events too many after a fabric reset with a `core_clk` period above about twice the `fabric_clk` period (review row W-12); revision B fixes it. Both revisions need the `fabric_clk` period below 14 `core_clk` periods (R3-3). |
| revision B's planted faults | 3, against release 1.0's 13 | Revision B's configuration damages its own netlist and DEF (chain cut, weak `scan_en` tree, weak `fabric_clk` leaf); the pin-order, outline and RTL faults of release 1.0's configuration act on files and sources that revision B shares or patches, and were not repeated. |

Not run: the Murphi models in CI (`make model` takes about four minutes and runs outside CI); anything at chip level
(see the integration notes).

## Using the repository

The test command, which CI runs from a clean checkout (`.ci/run`), is

    make ci

It runs sign-off's lock, design, bench, mutants and coverage checks, then revision B's lock, design and bench checks
on the patched sources, the flow through placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the
equivalence proof of the placed netlist against the RTL (anything but a proof fails), `signoff run --early` on the
placed DEF, the floorplan, pin order and scan check, and the project's netlist checks on the placed design. It took
8 min 32 s on a clean clone of commit c094cc1 with an empty HOME.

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
| `make signoff` | both revisions to GDS, sign-off in each configuration, `make checks`, equivalence, pin order and `make views` on each final layout; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make ir-estimate` | static IR drop of the routed block with the specification's 1.5 mW per register file (integration notes, section *Power*) |
| `make check-pin-order PIN_ORDER_DEF=FILE` | a routed layout's pins against `doc/pin_order.csv` |
| `make pin-order PIN_ORDER_RUN=NAME` | the pin order file `doc/pin_order.csv` from the routed layout |
| `make doc/layout.png` | the picture above, from the routed DEF |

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
| `constraints/` | one SDC per mode (func, shift, capture, bist) and one for the flow |
| `flow/` | the flow's settings and Tcl hooks: floorplan, pins, grid, scan, clock tree, routing |
| `scripts/` | the project's own checks and small generators |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, the design review table and the pin order file |
| `runs/` | the runs table and the records of the runs that decided something |

The design is one flat level, so no flat timing script across a hierarchy is needed.
