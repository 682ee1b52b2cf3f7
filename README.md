# Grimma-OP

Grimma-OP is one slice of the line-lock ordering point of a CXL 3 shared-memory appliance. Eight slices, interleaved
by line address, sit between the host crossbar and the memory controllers. A slice orders conflicting writes to shared
lines: it back-invalidates every host that holds a line, grants the write to the memory controller once they have all
answered, and queues later writers behind it. The block `grimma_op` is one flat level in ASAP7 at 800 MHz (SS,
0.63 V, 100 C) with ten two-port SRAM macros, full scan in 16 chains, a March C- memory BIST and an IEEE 1149.1 TAP.
A faster grade of the same function runs at 900 MHz in the same die and pins.

![Placed cells of release 1.4](doc/layout_release_1_4.png)

Release 1.4 as routed in run clock-2, 165.888 by 103.68 um, drawn without its wires: register files dark, flops
blue, other cells grey, pins red. The lock-table and wait-list macros stand in columns on both sides, and the grant
queue sits at the south centre.

## Status

Release 1.4 (commit `1acc9da`) is the current 800 MHz release: revision B with its register-file clock branch
rebuilt for its edges, as a physical ECO on release 1.2's routed database (runs clock-1 to clock-3). It gave SIGNOFF
PASS in run clock-3 (30 checks, goals 19 of 19, planted faults 3 of 3), and every pin of its clock trees keeps its
slew within 60 ps (55.3 ps at worst). It stays open on one target: the lead of each macro clock pin on the
registers' mean is held to a window around release 1.2's own, and a branch of legal edges misses it at the grant
queues at SS (by up to 4.5 ps) and at six pins at FF (by up to 1.2 ps). These are listed misses, after ten attempts
over three structures of the branch (run clock-2). Run signoff-11 rebuilt all five layouts byte for byte from a clean
clone, with SIGNOFF PASS and every project check passing in each, and `signoff run --release` gave SIGNOFF PASS on
`1acc9da`.

Release 1.3, the 900 MHz grade of revision B (commit `408e8d5`), is closed. Releases 1.0 to 1.2 stay as released and
keep their listed misses (clock slew 108.0 ps at their register-file branch, and utilization for 1.0 and 1.1). The
*Releases* document ([doc/releases.rst](doc/releases.rst)) gives every release with its commit, runs, full results and
how it was made.

## Targets and results

Each column's figures come from the runs in its head, the project's checks (`make clock-branch-checks`,
`make grade-checks`) included, unless a cell names another run. Release 1.2's figures are in the *Releases* document. Figures that involve the register-file macros rest on their typical-only
Liberty views and are estimates.

| target | limit | release 1.4, 800 MHz (runs clock-2, clock-3) | release 1.3, 900 MHz (run speed-7) |
|---|---|---|---|
| setup at SS with 5% OCV and uncertainty | met at the release's clock | +49.1 ps (func, capture, bist), +1,248.3 ps (shift) | +83.3 ps, +1,235.4 ps (shift) |
| hold at FF, TT, SS, every mode | met with 10 ps uncertainty | +2.3, +13.8, +24.2 ps | +5.2, +12.7, +21.5 ps |
| operations and grants per 1000 cycles; uncontended latency | 1000, 1000; at most 7 cycles | 1000, 1000; 6 cycles | 1000, 1000; 6 cycles |
| cells | about 48,000 | 32,451 synthesized, 37,705 placed | 32,488 synthesized, 37,737 final |
| cell area; utilization of the 165.888 x 103.68 um die | at most 5,884.3 um2; 50% | 5,789.8 um2; 49.45% | 5,775.1 um2; 49.37% |
| SLVT share | at most 25% | 0.7% | 2.7% |
| static IR drop at the workload's power | 2.4% (3% at 1.25 times) | 2.14% VDD, 2.07% VSS | 2.02% VDD, 1.98% VSS |
| power of the workload | | 68.90 mW | 77.69 mW |
| skew, `core_clk` registers | 30 ps | 19.3 ps SS, 16.4 ps FF | 24.9 ps SS, 15.6 ps FF |
| register files' clock lead | 50 ps SS, 27 ps FF, within 10 ps | 44.3 to 58.4 ps SS, 18.9 to 30.9 ps FF | 50.4 to 54.6 ps SS, 20.1 to 25.0 ps FF |
| each pin's lead against release 1.2's | at SS at most 5 ps more, at FF no less | 4 pins up to 4.5 ps over at SS, 6 up to 1.2 ps under at FF, listed misses | (not asked) |
| clock slew at register pins | 60 ps | 28.2 ps | 22.1 ps |
| clock slew at every pin of the trees | 60 ps | 55.3 ps | 57.9 ps |
| `scan_en` reach | 2 ns | 928.7 ps SS, 416.0 ps FF | 1,050.5 ps SS, 488.0 ps FF |
| chains | 16, within 5 flops | 445 to 446 flops, 1 lockup latch | 445 to 446 flops, 1 lockup latch |
| shift, BIST and reset simulations on the final netlist | pass | pass | pass (BIST at 1.111 ns) |
| coverage; mutants | 90%; 85% and 70% | 99.05%, 99.40%; 100%, 100% | 99.05%, 99.40%; 100%, 100% |
| equivalence with revision B's RTL | proved | proved | proved |
| DRC, LVS, router violations | none | 0, pass, 0 | 0, pass, 0 |
| hand-off views, each read back | all | VIEWS PASS, LEF pins as release 1.2's | VIEWS PASS |

## Open items

The *Releases* document, section *Open items*, lists them all with their causes.

- Lead windows of release 1.4: the grant queues' four clock pins lead by 3.4 to 4.5 ps more at SS than release 1.2's
  own plus 5 ps, and six pins lead by 0.02 to 1.21 ps less at FF than release 1.2 did; on the pending list
  (`signoff/pending`) with their cause. Setup into the grant queues keeps more than 200 ps, and hold into the other
  macros more than 45 ps at FF.
- Clock slew at every pin of the trees, releases 1.0 to 1.2: 108.0 ps against 60 ps, on the pending list.
- Utilization of releases 1.0 and 1.1: 50.58% and 50.59% against 50%, on the pending list.
- Thin margins: release 1.3's clock slew 57.9 ps and hold +5.2 ps at FF; release 1.4's hold +2.3 ps at FF.
- Cell count: 32,451 against about 48,000, with `TRACKER_DEPTH` at its legal maximum of 48.
- Planted faults: 3 in each configuration after release 1.0's, against release 1.0's 13.
- Release 1.0's event counters need a `core_clk` period below about twice the `fabric_clk` period after a fabric
  reset (review row W-12). Revision B lifts this.

Not run: the Murphi models in CI (`make model` takes about four minutes and runs outside CI), and anything at chip
level (see the integration notes).

## Building and sign-off

The test command is `make ci`, which CI runs from a clean checkout (`.ci/run`). It runs:

- sign-off's lock, design, bench, mutants and coverage checks, revision B's lock, design and bench checks on the
  patched sources, and the lock and design checks of the recovery, the grade and the clock-branch ECO
- the flow through placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal
  macro or an unconnected supply
- the equivalence proof of the placed netlist against the RTL, in which anything but a proof fails
- `signoff run --early` on the placed DEF, the floorplan, pin order and scan check, and the project's netlist checks
  on the placed design
- the grade's flow through placement, its floorplan check and `signoff run --early` on its placed DEF

It took 16 min 28 s on a clean clone of commit `8370555`, with two sign-off runs sharing the machine.

| target | what it does |
|---|---|
| `make sim RUN=test=workload`, `make sim-all` | one bench run, or all twelve, in the simulator |
| `make model` | the two Murphi protocol models |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow up to a stage; a stage reruns only when its inputs' content changes |
| `make equivalence` | the placed netlist against the RTL |
| `make check-floorplan` | the placed design against the outline, the floorplan, the pin order file and the scan targets |
| `make checks` | scan shift, BIST and four-state reset simulations on a netlist, and the layout figures (utilization, SLVT share, chains, skew by group, register-file lead, clock slew) |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty per mode and corner, netlists, SPEF, SDC per mode, DEF), each read back |
| `make grade-final`, `grade-checks`, `grade-equivalence`, `grade-views` | the same for the 900 MHz grade in `build/grade_900` |
| `make signoff` | the five layouts to GDS, sign-off in each configuration (`SIGNOFF_PARALLEL`, default 2, at a time), the checks, equivalence, pin order and views of each; `SIGNOFF_ARGS=--record SIGNOFF_PARALLEL=1` renews `runs/signoff.csv` |
| `make clock-branch`, `clock-branch-checks`, `clock-branch-equivalence`, `clock-branch-views`, `clock-branch-diagnosis` | release 1.4: the ECO on release 1.2's routed database and its final stage in `build/clock_branch`, its checks, proof and views, and the branch's diagnosis |
| `make ir-estimate` | static IR drop with the specification's 1.5 mW per register file (integration notes, section *Power*) |
| `make check-pin-order PIN_ORDER_DEF=FILE`, `make pin-order PIN_ORDER_RUN=NAME` | a routed layout's pins against `doc/pin_order.csv`, or that file written from a run |

The ECO and picture targets are in the *Releases* document, section *Building the releases*. The design is one flat
level, so no flat timing script across a hierarchy is needed. `build/` is never committed, and a link to a folder
under /var/cache keeps long results.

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
