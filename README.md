# Grimma-OP

Grimma-OP is one slice of the line-lock ordering point of a CXL 3 shared-memory appliance. Eight slices, interleaved
by line address, sit between the host crossbar and the memory controllers. A slice orders conflicting writes to shared
lines: it back-invalidates every host that holds a line, grants the write to the memory controller once they have all
answered, and queues later writers behind it. The block `grimma_op` is one flat level in ASAP7 at 800 MHz (SS,
0.63 V, 100 C) with ten two-port SRAM macros, full scan in 16 chains, a March C- memory BIST and an IEEE 1149.1 TAP.

![Routed grimma_op](doc/layout.png)

The routed design, 165.9 by 103.7 um: the crossbar and AHB-Lite pins on the north edge, the memory-controller, TAP and
scan pins on the south edge, the 288-bit pass-through bus from west to east, the lock-table and wait-list macros in
columns on both sides and the grant queue at the south centre.

## Status

RTL freeze is declared at commit `8fdcb1d`, the last commit that changed `rtl/` or `macros/`. Later RTL changes need
a reason from a report, a review or a failing test.

The sign-off command gave **SIGNOFF PASS** on the layout of the frozen RTL (run signoff-4 in `runs/`, flow of commit
`22fe80d`; its figures are in `runs/signoff.csv`). The block is still **not signed off** as a whole, because one of the
project's own checks on that layout misses: the `core_clk` skew at SS is 53.3 ps against the 30 ps target. The
pending list (`signoff/pending`) carries that miss and a locked limit that misstates the requirements.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS with 5% OCV and uncertainty, every mode | 800 MHz | setup +52.9 ps (func, capture, bist), +1,238.6 ps (shift) | signoff-4 |
| hold at FF, every mode | met | +12.3 ps | signoff-4 |
| placed timing before routing | WNS no worse than -62 ps | +82.2 ps at placement, +54.8 ps after the tree, +31.8 ps at global route | flow of signoff-4 |
| operations and grants per 1000 cycles | 1000, 1000 | 1000, 1000 | signoff-4 bench, `+test=workload` |
| uncontended latency | at most 7 cycles | 6 cycles | signoff-4 bench |
| cells | about 48,000 | 32,343 synthesized, 40,352 placed (`TRACKER_DEPTH` 48) | signoff-4 |
| outline | 1.6:1, 50% | 165.888 x 103.68 um; cells and macros over the die 50.6% | signoff-4 |
| routing layers | signals M1 to M7, M8 and M9 power | met (sign-off routing check) | signoff-4 |
| SLVT share | at most 25% | 0.4% of instances | `make checks`, signoff-4 layout |
| static IR drop at the workload's power | 2.4% (3% at 1.25 times) | 2.16% (estimate: macros typical-only) | signoff-4 |
| power of the workload | | 69.1 mW (estimate) | signoff-4 |
| clock skew, `core_clk` and `fabric_clk`, over every clock pin | 30 ps | core 53.3 ps SS, 25.9 ps FF; fabric 26.1 ps SS | `make checks`, signoff-4 layout |
| clock slew at register pins | 60 ps | 28.3 ps | signoff-4 |
| 16 chains within 5 flops, lockups | | 445 to 446 flops, 1 lockup latch at the one clock change | `make checks` |
| chain shift simulation on the final netlist | pass | pass, 16 chains, no mismatch | `make checks` |
| BIST simulation on the final netlist | pass, fault found | pass; faults in macros 6 and 9 found at 91 and 63 | `make checks` |
| coverage | 90% lines and branches | 99.0% and 99.4% | signoff-4 |
| mutants | 85% and 70% | 90% (27 of 30), 100% (20 of 20) in signoff-4; 29 of 30 with the later bench cases | signoff-4, CI |
| DRC, LVS, router violations | none | 0, pass, 0 | signoff-4 |

Timing, power and IR figures that involve the register-file macros rest on their typical-only Liberty views and are
estimates.

## Open items

| item | figure | cause and state |
|---|---|---|
| `core_clk` skew at SS | 53.3 ps against 30 ps | The tracker's 48 gated branches sit deeper than the free list's flops. The tree builder's bound of 50 ps gave this figure, and a bound of 25 ps made the tree 60 ps deeper and the spread worse. Sign-off's own clocks check, which judges registers on port paths, passes. |
| cell count | 32,343 against about 48,000 | With `TRACKER_DEPTH` at its legal maximum of 48 the design holds what its function needs; nothing was added. |
| equivalence of the placed netlist (CI) | no answer within the budget | The checker finds no relation between the registers of the frozen RTL and its placed netlist, with or without the resets named; it proved the first RTL's placed netlist. Sign-off's equiv and rtl checks prove the final netlist equal to the synthesized one and to the RTL. CI prints the miss while `signoff/pending` lists it. |
| one surviving mutant | counter-clear synchronizer stuck at 0 | It changes no output under the specified clocks. The bench now catches the two other survivors of run signoff-4 (replay-queue set compare, snoop-queue retire): 29 of 30 and 20 of 20 in the CI run of this commit's bench. |

Not run: the Murphi models in CI (`make model` takes about four minutes and runs outside CI); the ECO stage (no
functional change has been asked for since freeze); the hand-off views (LEF, Liberty) of the block.

## Using the repository

The test command, which CI runs from a clean checkout (`.ci/run`), is

    make ci

It runs sign-off's lock, design, bench, mutants and coverage checks, the flow through placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the
equivalence check of the placed netlist against the RTL (an unproved result is printed as a miss while
`signoff/pending` lists it), `signoff run --early` on the placed DEF, the floorplan and
scan check, and the project's netlist checks on the placed design. It takes about fifteen minutes on 8 cores.

| target | what it does |
|---|---|
| `make sim RUN=test=workload`, `make sim-all` | one bench run, or all eleven, in the team's simulator |
| `make model` | the two Murphi protocol models (outside CI; needs Debian's rumur) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow up to a stage; each stage reruns only when its inputs' content changes |
| `make equivalence` | the placed netlist against the RTL |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make checks` | scan shift, BIST and four-state reset simulations on a netlist, and the layout figures (utilization, SLVT share, chains, skew) |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and then `make checks` on the final netlist and layout |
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
| `tests/` | Murphi counterexamples as cases (`tests/cases/`), the netlist bench (`tests/netlist/`) |
| `model/` | the Murphi message and pipeline models |
| `constraints/` | one SDC per mode (func, shift, capture, bist) and one for the flow |
| `flow/` | the flow's settings and Tcl hooks: floorplan, pins, grid, scan, clock tree, routing |
| `scripts/` | the project's own checks and small generators |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review table |
| `runs/` | the runs table and the records of the runs that decided something |

The design is one flat level, so no flat timing script across a hierarchy is needed.
