# Grimma-OP

Grimma-OP is one slice of the line-lock ordering point of a CXL 3 shared-memory appliance. Eight slices, interleaved
by line address, sit between the host crossbar and the memory controllers. A slice orders conflicting writes to shared
lines: it back-invalidates every host that holds a line, grants the write to the memory controller once they have all
answered, and queues later writers behind it. The block `grimma_op` is one flat level in ASAP7 at 800 MHz (SS,
0.63 V, 100 C) with ten two-port SRAM macros, full scan in 16 chains, a March C- memory BIST and an IEEE 1149.1 TAP.
A faster grade of the same function runs at 900 MHz in the same die and pins.

![Placed cells of release 1.6](doc/layout_release_1_6.png)

Release 1.6 as routed in run revc-4, 165.888 by 103.68 um: register files dark, flops blue, other cells grey, spare
islands orange, pins red, and in green the 56 nets that its metal change routed again. Release 1.7, the tall outline,
is drawn in [doc/layout_release_1_7.png](doc/layout_release_1_7.png).

## Status

Release 1.6 (commit `cd56e05`) is the 800 MHz product in the wide outline: revision C, which adds the error summary
bit `STATUS.error_seen` and moves the IDCODE and `ID` to version 3, made in metal alone on release 1.5's routed
database from its spare cells (runs revc-1 to revc-5). It gave SIGNOFF PASS in run revc-5, and run signoff-13 rebuilt
all seven layouts of that time byte for byte from a clean clone with SIGNOFF PASS in each and `--release` passing.

Release 1.7 (commit `b939274`) is revision C laid out anew in a tall outline, 103.68 um east-west by 165.888 um
north-south, for chips that place the eight slices side by side (runs tall-1 to tall-3). It gave SIGNOFF PASS in run
tall-3 (goals 14 of 14, faults 3 of 3) with every project check passing, the drop at the eight bump phases of abutted
slices included. Run signoff-14 rebuilt all eight layouts byte for byte from a clean clone of `b939274`, with SIGNOFF
PASS in each and every project check passing (listed misses as before), and `signoff run --release` passed on it.

Release 1.5 (commit `807d267`), revision B with 24 spare islands, and release 1.3, the 900 MHz grade of revision B
(commit `408e8d5`), are closed. Release 1.4 (commit `1acc9da`) keeps its two lead windows as listed misses, and
releases 1.0 to 1.2 keep theirs (clock slew 108.0 ps at their register-file branch, and utilization for 1.0 and
1.1). The *Releases* document ([doc/releases.rst](doc/releases.rst)) gives every release with its commit, runs and results.

## Targets and results

Each column's figures come from the runs in its head, the project's checks (`make revc-metal-checks`,
`make tall-checks`) included. Release 1.3, the 900 MHz grade, is in the *Releases* document. Figures that involve the register-file macros rest on their typical-only Liberty views
and are estimates.

| target | limit | release 1.6, 800 MHz (run revc-5) | release 1.7, tall outline (runs tall-2, tall-3) |
|---|---|---|---|
| setup at SS with 5% OCV and uncertainty | met; releases 1.5 to 1.7 at least +44 ps | +95.7 ps (func, capture, bist), +1,251.2 ps (shift) | +102.8 ps, +1,246.3 ps (shift) |
| hold at FF, TT, SS, every mode | met with 10 ps uncertainty; releases 1.5 to 1.7 at least +5 ps at FF | +7.4, +17.3, +22.0 ps | +8.8, +13.9, +26.2 ps |
| operations and grants per 1000 cycles; uncontended latency | 1000, 1000; at most 7 cycles | 1000, 1000; 6 cycles | 1000, 1000; 6 cycles |
| cells | about 48,000 | 32,451 synthesized, 38,233 final | 32,514 synthesized, 39,140 final |
| cell area; utilization of the die | at most 5,884.3 um2; 50% | 5,792.4 um2 (spares 58.5 um2); 49.47% of 165.888 x 103.68 um | 5,872.6 um2; 49.93% of 103.68 x 165.888 um |
| SLVT share | at most 25% | 1.5% | 0.9% |
| static IR drop at the workload's power | 2.4% (3% at 1.25 times); 1.7 at eight bump phases | 2.13% VDD, 2.08% VSS | 1.73%; worst of eight bump phases 2.77% at 1.25 times |
| power of the workload | | 69.10 mW | 69.15 mW |
| skew, `core_clk` registers | 30 ps | 25.8 ps SS, 17.0 ps FF | 27.4 ps SS, 21.3 ps FF |
| register files' clock lead | 50 ps SS, 27 ps FF, within 10 ps; at most 55 ps SS, at least 20 ps FF from release 1.5 | 48.0 to 51.6 ps SS, 20.6 to 24.6 ps FF | 41.8 to 50.5 ps SS, 23.5 to 28.0 ps FF |
| clock slew at register pins; at every pin of the trees | 60 ps | 23.4 ps; 57.1 ps | 21.5 ps; 48.6 ps |
| `scan_en` reach | 2 ns | 862.1 ps SS, 398.6 ps FF | 1,078.8 ps SS, 500.0 ps FF |
| chains | 16, within 5 flops | 448 to 449 flops (46 spares), 1 lockup latch | 448 to 449 flops (46 spares), 1 lockup latch |
| spare islands | 24, no site more than about 20 um from one | 24 islands, 553 cells, 21 used; farthest site 19.7 um | 24 islands, 553 cells; farthest site 17.17 um |
| metal-only change (1.6) | no cell changed, only the change's nets routed, masks from V5 up kept | 0 cells, 56 nets, masks V1 to M5 | |
| shift, BIST, reset and (1.6) revision simulations on the final netlist | pass | pass | pass |
| coverage; mutants | 90%; 85% and 70% | 99.05%, 99.40%; 100%, 100% | pass (3 of 3); 100%, 100% |
| equivalence with the revision's RTL | proved | proved (revision C) | proved (revision C) |
| DRC, LVS, router violations | none | 0, pass, 0 | 0, pass, 0 |
| hand-off views, each read back | all | VIEWS PASS, LEF pins as release 1.2's | VIEWS PASS, LEF 103.68 x 165.888 um |

## Open items

The *Releases* document, section *Open items*, lists them all with their causes.

- Lead windows of release 1.4: four pins lead up to 4.5 ps too much at SS, six up to 1.2 ps too little at FF,
  against windows around release 1.2's own leads; on the pending list (`signoff/pending`) with their cause.
- Clock slew at every pin of the trees, releases 1.0 to 1.2: 108.0 ps against 60 ps, on the pending list.
- Utilization of releases 1.0 and 1.1: 50.58% and 50.59% against 50%, on the pending list.
- Thin margins: the FF lead of releases 1.5 and 1.6, 20.6 ps against 20 ps, and their hold at FF (+6.6 and
  +7.4 ps); release 1.3's clock slew 57.9 ps; release 1.4's hold +2.3 ps at FF.
- Cell count: 32,451 against about 48,000, with `TRACKER_DEPTH` at its legal maximum of 48.
- Release 1.7: the tracker and the snoop scheduler's queue are not in the north band that review row TL-04 asks for;
  only the scheduler's output and spare registers are held under their pins, because fencing whole units cost up to
  470 ps of setup (run tall-1). Thin margins: cell area 5,872.6 um2 against 5,884.3, worst bump phase 2.77% against
  3%.
- Release 1.6's proof: the equivalence checker finds no partner for the spare flop under its own name, so the
  project's proof reads a copy of the netlist in which that one instance is renamed (run revc-4).

Not run: the Murphi models in CI (`make model` runs outside it), and anything at chip level (integration notes).

## Building and sign-off

The test command is `make ci`, which CI runs from a clean checkout (`.ci/run`). It runs:

- sign-off's lock, design, bench, mutants and coverage checks, the lock, design and bench checks of revisions B and
  C on their patched sources, and the lock and design checks of releases 1.2 to 1.7
- the flow through placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal
  macro or an unconnected supply
- the equivalence proof of the placed netlist against the RTL, in which anything but a proof fails
- `signoff run --early` on the placed DEF, the floorplan, pin order and scan check, and the project's netlist checks
  on the placed design
- the grade's and release 1.7's flows through placement, their floorplan checks and `signoff run --early` on their
  placed DEFs

It took 17 min 13 s on a clean clone of commit `89116fa` (the tall layout's placement and early sign-off added), with one sign-off run beside it for its first two minutes, and 20 min 6 s beside two sign-off runs; the 20 minute limit leaves little room when the machine is shared.

| target | what it does |
|---|---|
| `make sim RUN=test=workload`, `make sim-all` | one bench run, or all twelve, in the simulator |
| `make model` | the two Murphi protocol models |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow up to a stage; a stage reruns only when its inputs' content changes |
| `make equivalence` | the placed netlist against the RTL |
| `make check-floorplan`, `check-floorplan-final FINAL_DEF=FILE` | the placed or a final design against the outline, the floorplan, the pin order file and the scan targets |
| `make checks` | scan shift, BIST and four-state reset simulations on a netlist, and the layout figures (utilization, SLVT share, chains, skew by group, register-file lead, clock slew) |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty per mode and corner, netlists, SPEF, SDC per mode, DEF), each read back |
| `make revc-metal`, `revc-metal-checks`, `revc-metal-equivalence`, `revc-metal-views` | the same for release 1.6 in `build/revc_metal` (`spares-final` first builds release 1.5 in `build/spares`) |
| `make grade-final`, `grade-checks`, `grade-equivalence`, `grade-views` | the same for the 900 MHz grade in `build/grade_900` |
| `make tall-final`, `tall-checks`, `tall-equivalence`, `tall-views`, `tall-ir-phases` | the same for release 1.7 in `build/tall`, and its drop at the eight bump phases |
| `make signoff` | the eight layouts to GDS, sign-off in each configuration (`SIGNOFF_PARALLEL`, default 2, at a time), the checks, equivalence, pin order and views of each; `SIGNOFF_ARGS=--record SIGNOFF_PARALLEL=1` renews `runs/signoff.csv` |
| `make ir-estimate` | static IR drop with the specification's 1.5 mW per register file (integration notes, section *Power*) |
| `make check-pin-order PIN_ORDER_DEF=FILE`, `make pin-order PIN_ORDER_RUN=NAME` | a routed layout's pins against `doc/pin_order.csv`, or that file written from a run |

The ECO and picture targets are in the *Releases* document, section *Building the releases*. `build/` is never
committed, and a link to a folder under /var/cache keeps long results.

The project needs these installed tools: the sign-off command `signoff` (the project's sign-off, where only SIGNOFF
PASS counts), the synthesis tool, router, simulator and equivalence checker named in [tools/](tools/README.rst),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, KLayout, Python 3, and Debian's rumur for the
models. Everything that names the four tools lives in `tools/`.

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file |
| `macros/` | simulation models of the two register-file macros, with the LEF's pins |
| `tb/` | the top-level testbench and its reference model |
| `tests/` | Murphi counterexamples, the netlist bench, planted faults for the project's own checks |
| `model/` | the Murphi message and pipeline models |
| `constraints/` | one SDC per mode and one for the flow, and the same at 900 MHz (`*_900.sdc`) |
| `flow/` | the flow's settings and hooks, and the grade's settings and targets |
| `scripts/` | the project's own checks and small generators |
| `eco/`, `signoff/` | the ECOs' patches and scripts; sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, releases, and the pin order file |
| `runs/` | the runs table and the records of the runs that decided something |
