# Grimma-OP

Grimma-OP is one slice of the line-lock ordering point of a CXL 3 shared-memory appliance. Eight slices, interleaved
by line address, sit between the host crossbar and the memory controllers. A slice orders conflicting writes to shared
lines: it back-invalidates every host that holds a line, grants the write to the memory controller once they have all
answered, and queues later writers behind it. The block `grimma_op` is one flat level in ASAP7 at 800 MHz (SS,
0.63 V, 100 C) with ten two-port SRAM macros, full scan in 16 chains, a March C- memory BIST and an IEEE 1149.1 TAP.
A faster grade of the same function runs at 900 MHz in the same die and pins.

![Placed cells of release 1.8](doc/layout_release_1_8.png)

Release 1.8 as routed in run revd-2, 165.888 by 103.68 um: register files dark, flops blue, other cells grey, spare
islands orange, pins red. Release 1.9, the tall outline, is drawn in
[doc/layout_release_1_9.png](doc/layout_release_1_9.png).

## Status

Releases 1.8 and 1.9 (commit `055cbc6`) are the 800 MHz product: revision D, which mends five faults of revision C
(a fabric reset alone in traffic, requests held behind a full set, BIST data against resets, a transfer at the core
reset's edge *k*+2 left uncounted, a one-cycle rise of the ready outputs in a BIST run), laid out anew in release
1.2's die and pins (release 1.8) and in the tall outline (release 1.9). Both gave SIGNOFF PASS in run revd-3, and
`signoff run --release` passed on both in run signoff-15, which also rebuilt all eight layouts of the build byte for
byte from a clean clone. The
project's own checks pass on both but for listed misses: the `core_clk` skew at SS (32.1 and 33.5 ps against
30 ps), release 1.9's clock slew at two tree pins (63.6 ps against 60 ps), and the hand-off views' hold model at a
few outputs (2.6 ps optimistic in release 1.8, 5.3 ps in release 1.9, against the views check's 2 ps). The
*Releases* document ([doc/releases.rst](doc/releases.rst)) gives every release with its commit, runs and results.

Releases 1.6 and 1.7 (commits `cd56e05` and `b939274`), revision C in the wide and the tall outline, carry the five
faults that revision D mends. Release 1.5 (`807d267`) and release 1.3, the 900 MHz grade of revision B (`408e8d5`),
are closed. Release 1.4 (`1acc9da`) keeps its two lead windows as listed misses, and releases 1.0 to 1.2 keep theirs
(clock slew 108.0 ps at their register-file branch, and utilization for 1.0 and 1.1).

## Targets and results

Each column's figures come from the runs in its head and the project's checks (`make revd-checks`,
`make revd-tall-checks`). Release 1.7 and the 900 MHz grade are in the *Releases* document. Figures that involve the
register-file macros rest on their typical-only Liberty views and are estimates.

| target | limit | release 1.8, wide outline (runs revd-2, revd-3) | release 1.9, tall outline (runs revd-2, revd-3) |
|---|---|---|---|
| setup at SS with 5% OCV and uncertainty | met; at least +44 ps | +81.0 ps (func, capture, bist), +1,242.4 ps (shift) | +95.3 ps, +1,234.1 ps (shift) |
| hold at FF, TT, SS, every mode | met with 10 ps uncertainty; at least +5 ps at FF | +8.6, +15.5, +25.4 ps | +11.4, +17.4, +32.0 ps |
| operations and grants per 1000 cycles; uncontended latency | 1000, 1000; at most 7 cycles | 1000, 1000; 6 cycles | 1000, 1000; 6 cycles |
| cells | about 48,000 | 32,272 synthesized, 38,161 final | 32,272 synthesized, 38,754 final |
| cell area; utilization of the die | at most 5,884.3 um2; 50% | 5,822.5 um2; 49.64% | 5,884.27 um2; 50.00% |
| SLVT share | at most 25% | 0.7% | 1.2% |
| static IR drop at the workload's power | 2.4% (3% at 1.25 times); release 1.9 also at eight bump phases | 2.13% | 1.68%; worst of eight bump phases 2.75% at 1.25 times |
| power of the workload | at most 70.1 mW | 69.25 mW | 69.34 mW |
| skew, `core_clk` registers | 30 ps | 32.1 ps SS (listed miss), 20.3 ps FF | 33.5 ps SS (listed miss), 19.5 ps FF |
| register files' clock lead | 50 ps SS, 27 ps FF, within 10 ps; at most 55 ps SS, at least 20 ps FF | 45.6 to 51.0 ps SS, 21.4 to 28.5 ps FF | 43.3 to 49.7 ps SS, 23.3 to 29.8 ps FF |
| clock slew at every pin of the trees | 60 ps | 55.8 ps | 63.6 ps at 2 of 9,247 pins (listed miss) |
| `scan_en` reach | 2 ns | 1,042.5 ps SS | 1,205.2 ps SS, 570.2 ps FF |
| chains; spare islands | 16 within 5 flops; 24, about 20 um from every site | 448 to 449 flops, 1 lockup latch; 24, 19.87 um | 448 to 449 flops, 1 lockup latch; 24, 17.17 um |
| shift, BIST, reset and revision simulations on the final netlist | pass | pass | pass |
| revision D's bench; mutants; coverage | each mend's test fails on revision C; sign-off's 85% and 70%, 90% | pass; 100%, 100% (30 of 30, 20 of 20); 99.74%, 99.80% | as release 1.8 |
| equivalence with revision D's RTL | proved | proved | proved |
| DRC, LVS, router violations | none | 0, pass, 0 | 0, pass, 0 |
| hand-off views, each read back | all | listed miss: hold model of `ahb_hrdata[31]` 2.6 ps optimistic | listed miss: hold model of `neighbor_wdata_out[287]` 5.3 ps optimistic |

## Open items

The *Releases* document, section *Open items*, lists them all with their causes.

- `core_clk` skew at SS of releases 1.8 and 1.9: 32.1 and 33.5 ps against 30 ps. The tracker lines' gated subtrees
  come out late by an amount that changes from layout to layout; fifteen layouts with five kinds of change to the
  tree are in run revd-2. On the pending list (`signoff/pending`).
- Clock slew of release 1.9: 63.6 ps at two pins behind a gated tracker line's root buffer, against 60 ps; the aim
  that meets it takes the cells over the area ceiling. On the pending list.
- Hand-off views of releases 1.8 and 1.9: the hold model of a few outputs is up to 2.6 ps (release 1.8) and 5.3 ps
  (release 1.9) later than the flat block's earliest arrival, against the views check's 2 ps, so `make signoff` ends
  in an error for those two parts. Chips keep 6 ps of hold margin there (integration notes).
- Thin margins: release 1.9's cell area 5,884.27 um2 against 5,884.306 um2; hold at FF +8.6 ps (release 1.8).
- Releases 1.6 and 1.7 carry revision C's five faults; revision D's `ID` and IDCODE keep revision C's version 3, so
  software cannot tell the two revisions apart.
- Lead windows of release 1.4, clock slew of releases 1.0 to 1.2 (108.0 ps) and utilization of releases 1.0 and 1.1:
  on the pending list with their causes.
- Cell count: 32,272 against about 48,000, with `TRACKER_DEPTH` at its legal maximum of 48.
- Release 1.7's tracker and snoop queue are not in the north band that review row TL-04 asks for, and release 1.9
  keeps release 1.7's floorplan.

Not run: the Murphi models in CI (`make model` runs outside it, and passes on revision D), and anything at chip level
(integration notes).

## Building and sign-off

The test command is `make ci`, which CI runs from a clean checkout (`.ci/run`). It makes the patched sources of
revisions B to D, then runs five groups, three at a time:

- sign-off's lock, design, bench, mutants and coverage checks on release 1.0's sources
- the lock, design and bench checks of revisions B and D on their patched sources, revision D's stuck-cell BIST run,
  and the lock and design checks of releases 1.2, 1.3, 1.5, 1.7 and 1.9
- release 1.0's flow through placement, which stops on an unconstrained endpoint, a constraint that matches nothing,
  an illegal macro or an unconnected supply, then the equivalence proof of the placed netlist (anything but a proof
  fails), `signoff run --early` on the placed DEF, the floorplan, pin order and scan check, and the project's netlist
  checks on the placed design
- the grade's flow through placement, its floorplan check and `signoff run --early`
- release 1.9's flow through placement, its floorplan check and `signoff run --early`

It took 9 min 58 s on a clean clone of commit `402296d` with an empty HOME on an otherwise idle machine, and 19 min
57 s on `2297f3d` beside two full sign-off runs and three layout builds, so the 20 minute limit leaves little room
on a loaded machine.

| target | what it does |
|---|---|
| `make sim RUN=test=workload`, `make sim-all` | one bench run, or all twelve, in the simulator (`SIM_DESIGN=build/revd/design.json` for revision D's) |
| `make model` | the two Murphi protocol models |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow up to a stage; a stage reruns only when its inputs' content changes |
| `make equivalence` | the placed netlist against the RTL |
| `make check-floorplan`, `check-floorplan-final FINAL_DEF=FILE` | the placed or a final design against the outline, the floorplan, the pin order file and the scan targets |
| `make checks` | scan shift, BIST and four-state reset simulations on a netlist, and the layout figures (utilization, SLVT share, chains, skew by group, register-file lead, clock slew) |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty per mode and corner, netlists, SPEF, SDC per mode, DEF), each read back |
| `make revd-final`, `revd-checks`, `revd-equivalence`, `revd-views` | the same for release 1.8 in `build/revd_wide` (`revd-sources` makes revision D's sources and bench in `build/revd`) |
| `make revd-tall-final`, `revd-tall-checks`, `revd-tall-equivalence`, `revd-tall-views`, `revd-tall-ir-phases` | the same for release 1.9 in `build/revd_tall`, and its drop at the eight bump phases |
| `make grade-final`, `grade-checks`, `grade-equivalence`, `grade-views` | the same for the 900 MHz grade in `build/grade_900` |
| `make tall-final`, `tall-checks`, `tall-equivalence`, `tall-views`, `tall-ir-phases` | the same for release 1.7 in `build/tall`, and its drop at the eight bump phases |
| `make signoff` | eight layouts to GDS (releases 1.0 to 1.3, 1.5 and 1.7 to 1.9), sign-off in each configuration (`SIGNOFF_PARALLEL`, default 2, at a time; 4 exceeds this machine's memory), the checks, equivalence, pin order and views of each; `SIGNOFF_ARGS=--record SIGNOFF_PARALLEL=1` renews `runs/signoff.csv`. Releases 1.4 and 1.6, ECOs that no later layout starts from, keep their targets (`make clock-branch`, `make revc-metal`), last built with the rest at commit `b939274` |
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
