Releases
========

Grimma-OP has been released ten times from four revisions of its function. Release 1.0 is the frozen RTL. Revision B
changes how the event counters restart after a fabric reset and the IDCODE, and was released as release 1.1, a
functional ECO on release 1.0's routed database. Release 1.2 is revision B after area and power recovery, a physical
ECO on release 1.1's routed database. Release 1.3 is a 900 MHz grade of revision B, a layout of its own in release
1.2's die, pins and pin order. Release 1.4 is release 1.2 with its register-file clock branch rebuilt for its
edges, a physical ECO on release 1.2's routed database. Release 1.5 is revision B laid out anew at 800 MHz with 24
islands of spare cells in release 1.2's die and pins, the base for fixes in metal. Release 1.6 is revision C, which
adds an error summary bit, made in metal alone on release 1.5's routed database. Release 1.7 is revision C laid out
anew in a tall outline, release 1.2's die turned a quarter, for chips that place the slices side by side. Releases
1.8 and 1.9 are revision D, which mends five faults of revision C, laid out anew with the flows of releases 1.5 and
1.7 in the wide and the tall outline, and they are the 800 MHz product. Each release has its own commit, sign-off
configuration and views. One ``make signoff`` builds eight layouts from a clean checkout, all but the two ECOs that no
later layout starts from (releases 1.4 and 1.6), whose targets stay and were last rebuilt with the others at commit
``b939274`` (run signoff-14). Every figure below names the run that made it, and the runs table and the run records
hold the reports behind it.

RTL freeze is declared at commit ``8fdcb1d``, the last commit that changed ``rtl/`` or ``macros/``. Later changes go
through ``eco/`` patches with a reason from a report, a review or a failing test.

Timing, power and IR figures that involve the register-file macros rest on their typical-only Liberty views and are
estimates.

Summary
-------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.9 (revision D, tall outline)
     - release 1.8 (revision D, wide outline)
     - release 1.7 (revision C, tall outline)
     - release 1.6 (revision C, in metal)
     - release 1.5 (revision B, spare cells)
     - release 1.4 (revision B, clock branch rebuilt)
     - release 1.3 (revision B, 900 MHz grade)
     - release 1.2 (revision B, recovered)
     - release 1.1 (revision B)
     - release 1.0
   * - commit
     - ``055cbc6``
     - ``055cbc6``
     - ``b939274``
     - ``cd56e05``
     - ``807d267``
     - ``1acc9da``
     - ``408e8d5`` (first recorded at ``1fe9df6``, run speed-5, superseded)
     - ``bb7b470``
     - ``8853b14``
     - ``7f51cc7``
   * - sign-off configuration
     - ``signoff/grimma_op_revd_tall.toml`` (``grimma_op_revd_tall``)
     - ``signoff/grimma_op_revd.toml`` (``grimma_op_revd``)
     - ``signoff/grimma_op_revc_tall.toml`` (``grimma_op_revc_tall``)
     - ``signoff/grimma_op_revc_metal.toml`` (``grimma_op_revc_metal``)
     - ``signoff/grimma_op_revb_spares.toml`` (``grimma_op_revb_spares``)
     - ``signoff/grimma_op_revb_clock_branch.toml`` (``grimma_op_revb_clock_branch``)
     - ``signoff/grimma_op_900.toml`` (``grimma_op_900``)
     - ``signoff/grimma_op_revb_recovery.toml`` (``grimma_op_revb_recovery``)
     - ``signoff/grimma_op_revb.toml`` (``grimma_op_revb``)
     - ``signoff/grimma_op.toml`` (``grimma_op``)
   * - runs
     - revd-1 (revision D and its bench), revd-2 (layouts and tree settings), revd-3 (sign-off with the record),
       signoff-15 (clean rebuild of the eight layouts, ``signoff run --release``: SIGNOFF PASS, 30 checks, record 19
       of 19)
     - revd-1, revd-2, revd-3, signoff-15 (``--release``: SIGNOFF PASS, 31 checks, record 19 of 19)
     - tall-1 (floorplans, first layout and sign-off), tall-2 (grid, clock tree and scan inputs), tall-3
       (sign-off with the record), signoff-14 (clean ``make signoff`` over the eight layouts and ``signoff run
       --release``)
     - revc-1 (revision C and its bench), revc-2 (netlist study and plan), revc-3 (first ECO), revc-4 (the ECO,
       its checks, first full sign-off), revc-5 (sign-off), signoff-13 (clean ``make signoff`` over the seven
       layouts and ``signoff run --release``)
     - spares-1 (layouts), spares-2 (first sign-off), spares-3 (sign-off), signoff-12 (clean ``make signoff`` over the six layouts and ``signoff run --release``: SIGNOFF PASS)
     - clock-1 (diagnosis, goals), clock-2 (the ECO's attempts and layout), clock-3 (sign-off), signoff-11
       (clean ``make signoff`` over the five layouts and ``signoff run --release``: SIGNOFF PASS)
     - speed-1 (diagnosis), speed-2 to speed-4 (layouts), speed-5 (first sign-off), signoff-9 (clean ``make signoff``
       and ``--release`` of speed-5's layout), speed-6 (clock edges), speed-7 (sign-off), signoff-10
       (``make signoff SIGNOFF_ARGS=--record`` over the four layouts and ``signoff run --release``)
     - recovery-1 (diagnosis, plan, ECO, sign-off), signoff-8 (``make signoff SIGNOFF_ARGS=--record`` over the three
       layouts and ``signoff run --release``), and SIGNOFF PASS again in signoff-9 and signoff-10
     - eco-1, signoff-7, and SIGNOFF PASS again in signoff-8 to signoff-10
     - signoff-6, and SIGNOFF PASS again in signoff-7 to signoff-10
   * - verdicts
     - SIGNOFF PASS (29 checks, locked limits compared, goals 14 of 14, 3 of 3 planted faults); project checks
       pass but for three listed misses (``core_clk`` skew at SS, clock slew, the views' hold model at two outputs),
       equivalence proved, pin order as ``doc/pin_order_tall.csv``, the drop at the eight bump phases
     - SIGNOFF PASS (30 checks, locked limits compared, goals 14 of 14, 3 of 3 planted faults, release 1.2's pins
       frozen); project checks pass but for two listed misses (``core_clk`` skew at SS, the views' hold model at one
       output), equivalence proved, pin order and LEF pins as release 1.2's
     - SIGNOFF PASS (29 checks, locked limits compared, goals 14 of 14, 3 of 3 planted faults), every project
       check passes with no pending row, equivalence proved, pin order as ``doc/pin_order_tall.csv``, the drop at
       the eight bump phases, VIEWS PASS; ``--release`` SIGNOFF PASS (30 checks, record 18 of 18)
     - SIGNOFF PASS (30 checks, locked limits compared, goals 17 of 17, 3 of 3 planted faults), every project
       check passes with no pending row, equivalence proved, pin order and LEF pins as release 1.2's, VIEWS PASS;
       ``--release`` SIGNOFF PASS (31 checks, record 18 of 18)
     - SIGNOFF PASS (30 checks, locked limits compared, goals 14 of 14, 4 of 4 planted faults), every project
       check passes with no pending row, equivalence proved, pin order and LEF pins as release 1.2's, VIEWS PASS;
       ``--release`` SIGNOFF PASS (31 checks, record 18 of 18)
     - SIGNOFF PASS (30 checks, locked limits compared, goals 19 of 19, 3 of 3 planted faults), project checks
       pass with the two lead windows as listed misses, equivalence proved, pin order as released, LEF pins as
       release 1.2's, VIEWS PASS
     - SIGNOFF PASS (30 checks, locked limits compared, goals 13 of 13, 3 of 3 planted faults), every project check
       passes, equivalence proved, pin order and LEF pins as release 1.2's, VIEWS PASS; ``--release`` SIGNOFF PASS
       (31 checks, record 18 of 18)
     - SIGNOFF PASS (30 checks, locked limits compared, goals 15 of 15, 3 of 3 planted faults), project checks pass,
       equivalence proved, pin order as released, LEF pins as release 1.1's, VIEWS PASS; ``--release`` SIGNOFF PASS
       (31 checks, record 18 of 18)
     - SIGNOFF PASS (30 checks), project checks pass, equivalence proved, pin order as released, VIEWS PASS;
       ``--release`` SIGNOFF PASS (31 checks)
     - SIGNOFF PASS (29 checks), project checks pass, VIEWS PASS; ``--release`` SIGNOFF PASS (30 checks)
   * - layout
     - a new layout of revision D at 1.25 ns in the tall die with release 1.7's pins and 24 spare islands (DEF
       sha256 ``7f847ae368d8``)
     - a new layout of revision D at 1.25 ns in release 1.2's die and pins with 24 spare islands (DEF sha256
       ``db9f4e5f06ce``)
     - a new layout of revision C at 1.25 ns in the tall die of 103.68 x 165.888 um with its own pins and 24
       spare islands (DEF sha256 ``9b665d2b5e86``)
     - release 1.5's with 20 spare gates and a spare flop rewired: no cell added, removed, moved or resized, 56
       nets rerouted, masks V1 to M5 changed (DEF sha256 ``c36ec7b645c1``)
     - a new layout of revision B at 1.25 ns with 24 spare islands (553 cells, 58.5 um2) in release 1.2's die and
       pins (DEF sha256 ``afa55cc3b65d``)
     - release 1.2's with its clock branch rebuilt: 13 cells added, 10 moved and 13 resized (the branch's own),
       28 nets rerouted (DEF sha256 ``9fa9c670a7e3``)
     - a new layout of revision B at 1.111 ns in release 1.2's die and pins (DEF sha256 ``d657e2aec3e8``)
     - release 1.1's with 2,320 hold buffers removed, 738 resized, 14 delay cells added, 40 moved, 5,235 nets
       rerouted (DEF sha256 ``9c28182c5d89``)
     - release 1.0's with 44 cells added, 12 removed, none moved, 107 nets rerouted (DEF sha256 ``daf4ca6438b1``)
     - DEF sha256 ``f42ec9f721fd``
   * - utilization (cells and macros over the die)
     - 50.00%
     - 49.64%
     - 49.93%
     - 49.47%
     - 49.47%
     - 49.45%
     - 49.37%
     - 49.44%
     - 50.59% (listed miss)
     - 50.58% (listed miss)
   * - views
     - ``build/revd_tall/views``
     - ``build/revd_wide/views``
     - ``build/tall/views``
     - ``build/revc_metal/views``
     - ``build/spares/views``
     - ``build/clock_branch/views``
     - ``build/grade_900/views``
     - ``build/recovery/views``
     - ``build/revb/views``
     - ``build/views``
   * - IDCODE
     - 32'h3475_2001 (``ID`` 32'h4752_0003)
     - 32'h3475_2001 (``ID`` 32'h4752_0003)
     - 32'h3475_2001 (``ID`` 32'h4752_0003)
     - 32'h3475_2001 (``ID`` 32'h4752_0003)
     - 32'h2475_2001
     - 32'h2475_2001
     - 32'h2475_2001
     - 32'h2475_2001
     - 32'h2475_2001
     - 32'h1475_2001
   * - core clock
     - 800 MHz
     - 800 MHz
     - 800 MHz
     - 800 MHz
     - 800 MHz
     - 800 MHz
     - 900 MHz (1.111 ns)
     - 800 MHz
     - 800 MHz
     - 800 MHz
   * - counters after a fabric reset
     - as release 1.2
     - as release 1.2
     - as release 1.2
     - as release 1.2
     - as release 1.2
     - as release 1.2
     - as release 1.2
     - any clock ratio, ``fabric_clk`` period below 14 ``core_clk`` periods
     - as release 1.2
     - ``core_clk`` period below about twice the ``fabric_clk`` period (W-12)

Releases 1.8 and 1.9, revision D
--------------------------------

Revision D is revision C with five faults mended (run revd-1; specification, section *Revisions*): ``CONFIG`` kept
through a fabric reset alone, no request held at the port for a replay of its set, BIST results and start fields safe
against the resets of either side, a transfer at edge *k*\ +2 of a core reset counted, and the ready outputs low for
the whole of a BIST run. Its ports, registers, IDCODE and ``ID`` are revision C's. The change reaches the core, the
register file, the BIST controller and the TAP, more than the spare islands hold, so both outlines are laid out anew.
Release 1.8 (``make revd-final``, build/revd_wide) takes release 1.5's flow with ``flow/config_revd.mk`` in release
1.2's die and pins, and takes release 1.6's place. Release 1.9 (``make revd-tall-final``, build/revd_tall) takes
release 1.7's flow and outline with a sharper aim for the tree builder, and takes release 1.7's place.

Run revd-2 found and mended a fault in the flow's restitching of the chains, which had handed a chain end's shared
buffer to the new chain end in the first layouts of both (sign-off's equivalence check failed), and judged nine tall
and six wide layouts on their clock trees. Run revd-3 signed both off with the record.

.. list-table::
   :header-rows: 1

   * - item
     - target
     - release 1.8 (runs revd-3, revd-2)
     - release 1.9 (runs revd-3, revd-2)
   * - setup at SS, func, capture, bist; shift
     - at least +44 ps
     - +81.0 ps; +1,242.4 ps
     - +95.3 ps; +1,234.1 ps
   * - hold at FF, TT, SS
     - met with 10 ps uncertainty, at least +5 ps at FF
     - +8.6, +15.5, +25.4 ps
     - +11.4, +17.4, +32.0 ps
   * - ``core_clk`` skew; clock slew at every tree pin
     - 30 ps; 60 ps
     - 32.1 ps SS (listed miss), 20.3 ps FF; 55.8 ps
     - 33.5 ps SS (listed miss), 19.5 ps FF; 63.6 ps at 2 of 9,247 pins (listed miss)
   * - register-file lead
     - 50 ps SS, 27 ps FF, each within 10 ps; at most 55 ps SS, at least 20 ps FF
     - 45.6 to 51.0 ps SS, 21.4 to 28.5 ps FF
     - 43.3 to 49.7 ps SS, 23.3 to 29.8 ps FF
   * - cell area, spares included; utilization
     - at most 5,884.3 um2; 50%
     - 5,822.5 um2; 49.64%
     - 5,884.27 um2; 50.00%
   * - static drop at the workload's power
     - 2.4% (release 1.9 also at each of the eight bump phases)
     - 2.13%
     - 1.68% (sign-off, phase 0); worst phase 14.72 um, 2.75% on VSS at 1.25 times the power against 3%
   * - power
     - at most 70.1 mW
     - 69.25 mW
     - 69.34 mW
   * - chains; SLVT; spare reach
     - 16 within 5 flops; at most 25%; about 20 um
     - 448 and 449 flops, 1 lockup latch; 0.7%; 19.87 um
     - 448 and 449 flops, 1 lockup latch; 1.2%; 17.17 um
   * - ``scan_en`` reach at SS
     - 2 ns
     - 1,042.5 ps
     - 1,205.2 ps
   * - simulations on the final netlist; equivalence
     - shift, BIST, four-state reset, revision; proved
     - pass; proved
     - pass; proved
   * - hand-off views
     - VIEWS PASS
     - listed miss: the hold model of ``ahb_hrdata[31]`` is 2.6 ps later than the flat block's earliest arrival at
       SS, against 2 ps
     - listed miss: the same for ``neighbor_wdata_out[287]`` (5.3 ps at SS and FF) and ``neighbor_wdata_out[0]``
       (2.1 ps at SS)

Release 1.7, the tall outline
-----------------------------

Release 1.7 is revision C laid out anew in a die of 103.68 um east-west by 165.888 um north-south, so that eight
slices side by side take 829 um of a chip's edge instead of 1,327 um. The tall outline is this derivative's own
requirement (specification, section *A tall derivative*); release 1.6 was the product in the wide outline, and
releases 1.8 and 1.9 take the places of both. The RTL, the bench, the IDCODE and the ``ID`` register are release 1.6's, and every interface keeps its
edge. It is built by ``make tall-final`` with the settings of ``flow/config_tall.mk`` over release 1.5's.

Run tall-1 judged the floorplan at placement: fencing whole units in the north band cost up to 470 ps of setup, so
only the snoop scheduler's output and spare registers are held under their pins, the register file under the
AHB-Lite pins and the TAP and BIST in the south west. Its first routed layout failed sign-off on the drop (2.50% on
VSS at the west grant queue) and on one unbuffered scan input. Run tall-2 set the grid from the drop at the eight
bump phases (risers every 3.6 um, M8 and M9 at their least spacing), put buffers at the clock pins and on the scan
inputs, and tightened the tree (skew bound 25 ps, the lockup latch on a leaf at the mean). Run tall-3 signed it off.

.. list-table::
   :header-rows: 1

   * - item
     - target
     - release 1.7 (run tall-3, project's checks run tall-2)
   * - setup at SS, func, capture, bist; shift
     - at least +44 ps
     - +102.8 ps; +1,246.3 ps
   * - hold at FF, TT, SS
     - met with 10 ps uncertainty, at least +5 ps at FF
     - +8.8, +13.9, +26.2 ps
   * - ``core_clk`` skew; clock slew at every tree pin
     - 30 ps; 60 ps
     - 27.4 ps SS, 21.3 ps FF; 48.6 ps
   * - register-file lead
     - 50 ps SS, 27 ps FF, each within 10 ps; at most 55 ps SS, at least 20 ps FF
     - 41.8 to 50.5 ps SS, 23.5 to 28.0 ps FF
   * - cell area, spares included
     - at most 5,884.3 um2
     - 5,872.6 um2 (49.93% of the die with the macros)
   * - static drop at the workload's power
     - 2.4%; at each of the eight bump phases in the project's check
     - 1.73% (sign-off, phase 0); worst phase 14.72 um, 2.77% at 1.25 times the power against 3% (2.22%)
   * - power
     - near release 1.6's 69.1 mW (goal at most 70.1 mW)
     - 69.15 mW
   * - chains; SLVT
     - 16 within 5 flops; at most 25%
     - 448 and 449 flops, 1 lockup latch; 0.9%
   * - simulations on the final netlist; equivalence
     - shift, BIST, four-state reset, revision; proved
     - pass; proved
   * - DRC, LVS, router violations; views
     - none; VIEWS PASS with the LEF at 103.68 by 165.888 um
     - 0, pass, 0; VIEWS PASS

Release 1.6, revision C in metal
--------------------------------

Release 1.6 is revision C made in metal on release 1.5's routed database. Revision C adds ``STATUS.error_seen`` and
moves both version fields to 3 (specification, section *Revisions*); it was specified and its bench written first,
and each new test failed on revision B (run revc-1). Run revc-2 mapped the change onto release 1.5's spares: the
nets that it joins, each proved by simulating its whole support, 20 gates, a delay cell and one ``fabric_clk`` scan
flop of the three register-file islands, and one AO22 of the TAP's island for the IDCODE bit
(``eco/revc/metal_plan.tcl``).

``make revc-metal`` rewires release 1.5's routed database as the plan lists it: the spares leave their ties, three
loads of old cells move to new nets, and only the 56 nets whose pins changed are routed again. No cell is added,
removed, moved or resized, fill included, and the chains keep their order. The first ECO (run revc-3) routed the new
nets up to M5, and the router moved a neighbour's via to M6 to clear a spacing violation, which sign-off's frozen
check caught. With the changed nets kept to M2 to M4 no other net moves (run revc-4): shapes change on V1 to M5 only,
so eight masks are new. No end is left under 8 ps of hold, so no spare buffer was needed for hold.

Sign-off gives SIGNOFF PASS in run revc-5 (30 checks, goals 17 of 17 with cells added, removed, moved and resized 0
and 56 nets rerouted, 3 of 3 planted faults: the flop's D left tied, the IDCODE bit left as revision B's, a chain
cut). Setup at SS is +95.7 ps, hold +7.4 ps at FF, and power, IR, skew, slew and leads are release 1.5's. The
project's checks pass with no pending row on the final layout: the shift, BIST and four-state reset simulations, the
simulation that reads ``ID``, IDCODE and ``STATUS`` bit 5 around an injected parity error and its clear, and the
layout figures with the 21 spares in use held to the plan. The final netlist is proved equal to revision C's RTL,
on a copy in which the spare flop alone takes the register's name, because the proof finds no partner for it under
its own name (run revc-4).

Release 1.6 is commit ``cd56e05``. Run signoff-13 is one ``make signoff`` of it from a clean clone with an empty
build folder and HOME, which took 146 min with two sign-off runs at a time. It built releases 1.0 to 1.5 byte for
byte and release 1.6 byte for byte as run revc-4's (``c36ec7b645c1``), gave SIGNOFF PASS in all seven configurations
with every project check, proof, pin order, LEF pin, views and floorplan check passing, and printed the listed misses
of releases 1.0 to 1.4 as such. ``signoff run signoff/grimma_op_revc_metal.toml --release`` on ``cd56e05`` gave
SIGNOFF PASS (31 checks, locked limits compared, record 18 of 18).

Release 1.5, spare cells
------------------------

Release 1.5 is revision B laid out anew at 800 MHz with 24 islands of spare cells, released at commit ``807d267``. A
block that has taped out is mended in metal, so its base layers must already hold the cells that a fix needs, and no
earlier release has any. ``make spares-final`` takes revision B's sources through synthesis at 1.25 ns and the whole
flow with release 1.2's constraints, die, pins and pin order (the pins read from release 1.2's routed DEF), and the
900 MHz grade's practice (specification, section *Spare cells*). The islands go in after global placement at the
free spots nearest the points of a 6 by 4 grid: each has two flops, 16 gates, a delay cell and its tie cells, 553
cells and 58.5 um2 in all. The three islands nearest the register file hold ``fabric_clk`` scan flops, the one nearest
the TAP two flops with asynchronous set and reset on TCK, and the rest ``core_clk`` scan flops. The 46 scan spares
sit in the chains, which are 448 and 449 flops long, and no standard-cell site lies more than 19.7 um from an island.

The register-file branch is chosen by its lead at both corners, because the grade's branch, chosen at SS alone, left
the east group 13.6 ps of lead at FF behind its long wires (run spares-1). Five layouts were routed. The fifth meets
the specification's windows and release 1.5's bounds at every pin, 48.0 to 51.6 ps at SS and 20.6 to 24.6 ps at FF.
A first sign-off (run spares-2) passed every check but had +4.6 ps of hold at FF on a pass-through port, under the
release's +5 ps, and the routed ECO's threshold went from 3 to 8 ps.

Sign-off gives SIGNOFF PASS in run spares-3 (30 checks, goals 14 of 14, 4 of 4 planted faults) with +95.6 ps of setup
at SS, hold +6.6 ps at FF, 69.10 mW, a static drop of 2.13% on VDD and 5,792.4 um2 of cells (49.47% of the die). Every pin of
the clock trees keeps its slew within 60 ps (57.1 ps at worst), and the project's checks pass with no pending row. The
final netlist was proved equal to revision B's RTL, and the pin order, the LEF's size and pins and the views are as
release 1.2's.

Run signoff-12 is one ``make signoff`` of ``807d267`` from a clean clone with an empty build folder and HOME, which
took 137 min with two sign-off runs at a time. It built releases 1.0 to 1.4 byte for byte (DEF sha256
``f42ec9f721fd``, ``daf4ca6438b1``, ``9c28182c5d89``, ``d657e2aec3e8`` and ``9fa9c670a7e3``) and release 1.5 byte for
byte as run spares-3's (``afa55cc3b65d``), gave SIGNOFF PASS in all six configurations with every project check,
proof, pin order, LEF pin, views and floorplan check passing, and printed the listed misses of releases 1.0 to 1.4 as
such. ``signoff run signoff/grimma_op_revb_spares.toml --release`` on ``807d267`` gave SIGNOFF PASS (31 checks,
locked limits compared, record 18 of 18).

Release 1.4, the clock-branch ECO
---------------------------------

Release 1.4 is revision B at 800 MHz with its register-file clock branch rebuilt for its edges, released at commit
``1acc9da``. Release 1.2's branch missed the specification's 60 ps of clock slew at every pin of the trees: each of
its leaf buffers drove both 25 fF clock pins of a macro and was sized for the arrival alone, and one root drove the
long wires to all three trunks (108.0 ps at worst, run clock-1). ``make clock-branch`` rebuilds the branch on release
1.2's routed database and keeps every other cell, net and pin (specification, section *Clock tree*, *Release 1.4's
branch*). Release 1.2's root buffer stays with the wiring of its input, drives a root of each group's beside it, and
those drive the trunks over M6 and M7; each of the 20 macro clock pins has a leaf of its own. The ECO added 13 cells,
moved and resized the branch's own, rerouted 28 nets and needed no delay cell for hold (run clock-2).

Sign-off gives SIGNOFF PASS in run clock-3 (30 checks, goals 19 of 19, 3 of 3 planted faults) with release 1.2's
setup (+49.1 ps at SS), hold +2.3 ps at FF, 68.90 mW, a static drop of 2.14% on VDD and 5,789.8 um2 of cells (49.45%
of the die). Every pin of the clock trees keeps its slew within 60 ps (55.3 ps at worst). The final netlist was proved
equal to revision B's RTL, and the pin order, the LEF's pins and the views are as release 1.2's.

One target stays open. Each macro clock pin's lead on the registers' mean is held to a window around release 1.2's
own (at FF no less, at SS at most 5 ps more; review row CB-01). The grant queues' four pins lead by 3.4 to 4.5 ps too
much at SS, and six pins of the columns lead by 0.02 to 1.21 ps too little at FF. Ten attempts over three structures
of the branch did not meet both windows at every pin (run clock-2): release 1.2's old leaves, with 108 ps edges, made
its branch relatively fast at FF, and a buffer moves its delay about twice as far at SS as at FF. The misses are on
the pending list. Setup into the grant queues at SS keeps more than 200 ps and hold into the other macros at FF more
than 45 ps (run clock-1, after the ECO).

Run signoff-11 is one ``make signoff`` of ``1acc9da`` from a clean clone with an empty build folder and HOME, which
took 140 min with two sign-off runs at a time. It built releases 1.0 to 1.3 byte for byte (DEF sha256
``f42ec9f721fd``, ``daf4ca6438b1``, ``9c28182c5d89`` and ``d657e2aec3e8``) and release 1.4 byte for byte as run
clock-2's (``9fa9c670a7e3``), gave SIGNOFF PASS in all five configurations with every project check, proof, pin
order, LEF pin and views check passing, and printed the listed misses as such. ``signoff run
signoff/grimma_op_revb_clock_branch.toml --release`` on ``1acc9da`` gave SIGNOFF PASS (31 checks, locked limits
compared, record 18 of 18).

Release 1.3, the 900 MHz grade
------------------------------

Release 1.3 is the 900 MHz grade of revision B, released at commit ``408e8d5``, which records run speed-7's figures.
Revision B's RTL, bench and IDCODE are laid out anew at 1.111 ns (``make grade-final``, with the settings in
``flow/config_900.mk`` and ``flow/grade_900.mk``) in release 1.2's die, pins and pin order, and the grade has its own
configuration ``signoff/grimma_op_900.toml``. Sign-off gives SIGNOFF PASS in run speed-7 (30 checks, goals 13 of 13,
3 of 3 planted faults) with setup +83.3 ps at SS in func, capture and BIST, hold +5.2 ps at FF, 77.69 mW, a static
drop of 2.02% on VDD and 5,775.1 um2 of cells (49.37% of the die). Every project check passes on it, the clock slew at
every pin of its trees included (57.9 ps against 60 ps). Its final netlist was proved equal to the RTL, and its pin
order, LEF pins and views are as release 1.2's.

Its clock trees are sized for their edges (run speed-6). The grade's first layout (run speed-5, recorded at
``1fe9df6``) passed sign-off but reached 135.1 ps of clock slew at the register-file branch. That layout is
superseded, and ``1fe9df6`` still builds it.

Run signoff-10 is one ``make signoff SIGNOFF_ARGS=--record`` of ``408e8d5`` from a clean clone with an empty build
folder and HOME, which took 145 min. It built releases 1.0, 1.1 and 1.2 byte for byte (DEF sha256 ``f42ec9f721fd``,
``daf4ca6438b1`` and ``9c28182c5d89``) and the grade from nothing, byte for byte as run speed-7's
(``d657e2aec3e8``). It gave SIGNOFF PASS in all four configurations with every project check, proof, pin order, LEF
pin and views check passing, printed the listed misses of releases 1.0 to 1.2 as such, and recorded figures equal to
those committed. ``signoff run signoff/grimma_op_900.toml --release`` on ``408e8d5`` gave SIGNOFF PASS (31 checks,
lock compared, record 18 of 18). The commits that followed up to ``49c4d9b`` change documents and run records, and
once the tree stage's scripts (``4eaa2c4``). Rerun, that stage wrote the same databases for release 1.0 and the grade
(run signoff-10's record).

CI took 12 min 19 s on a clean clone of commit ``408e8d5`` with an empty HOME, outside the project's usual folder (so
the lock checks had nothing to compare), while a clean ``make signoff`` shared the machine.

The figures below come from the sign-off of the grade's layout in run speed-7 (``signoff run
signoff/grimma_op_900.toml --record`` on the layout of ``c90c62e``) and the project's checks on it. Run signoff-10,
the clean ``make signoff`` of ``408e8d5``, built the same layout byte for byte and gave the same figures. The layout
is drawn in `layout_release_1_3.png <layout_release_1_3.png>`_.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - core clock at SS with 5% OCV and uncertainty, every mode
     - 900 MHz (1.111 ns, 33.4 ps setup uncertainty)
     - setup +83.3 ps (func, capture, bist), +1,235.4 ps (shift)
     - speed-7
   * - hold at FF, TT and SS, every mode, 10 ps uncertainty in
     - met
     - +5.2 ps FF, +12.7 ps TT, +21.5 ps SS
     - speed-7
   * - placed timing at SS before detailed routing
     - at least +35 ps
     - +38.8 ps
     - speed-5, speed-7 (same placement)
   * - operations and grants per 1000 cycles; uncontended latency
     - 1000, 1000; at most 7 cycles
     - 1000, 1000; 6 cycles
     - speed-7 (bench)
   * - cells
     - about 48,000
     - 32,488 synthesized, 37,737 final
     - speed-7
   * - cell area
     - at most 5,884.3 um2 (50% of the die less the macros)
     - 5,775.1 um2
     - speed-7 goals
   * - outline and utilization
     - release 1.2's die, 165.888 x 103.68 um; at most 50%
     - as release 1.2 (frozen check, goals); 49.37% routed
     - speed-7
   * - pins and pin order
     - release 1.2's
     - unchanged (frozen check, ``make check-pin-order``); LEF size and 1,069 pins equal to release 1.2's
     - speed-7
   * - routing layers
     - signals M1 to M7, M8 and M9 power
     - met
     - speed-7
   * - SLVT share
     - at most 25%
     - 2.7% of cells
     - ``make grade-checks``
   * - static IR drop at the workload's power
     - 2.4% (3% at 1.25 times)
     - 2.02% VDD, 1.98% VSS (estimate: macros typical-only)
     - speed-7
   * - power of the workload at 900 MHz
     - 1.69 mW per register file
     - 77.69 mW: register files 66.59 (estimate), logic and clock 11.10
     - speed-7
   * - skew, ``core_clk`` registers
     - 30 ps at SS and FF
     - 24.9 ps SS, 15.6 ps FF
     - ``make grade-checks``
   * - register files' clock lead
     - 50 ps SS, 27 ps FF, within 10 ps
     - 50.4 to 54.6 ps SS, 20.1 to 25.0 ps FF
     - ``make grade-checks``
   * - skew, ``fabric_clk`` and TCK registers
     - 30 ps
     - fabric 10.7 ps SS, 5.3 ps FF; TCK 1.5 ps SS, 10.9 ps FF
     - ``make grade-checks``
   * - clock slew at register pins (sign-off)
     - 60 ps
     - 22.1 ps
     - speed-7
   * - clock slew at every pin of the trees
     - 60 ps
     - 57.9 ps, 0 of 8,935 pins over
     - ``make grade-checks``
   * - ``scan_en`` reach, SS and FF
     - 2 ns
     - 1,050.5 ps SS, 488.0 ps FF
     - ``make grade-checks``
   * - 16 chains within 5 flops, lockups
     -
     - 445 to 446 flops along the tree's leaves, 1 lockup latch at the one clock change
     - ``make grade-checks``
   * - chain shift, BIST at 1.111 ns and four-state reset simulations on the final netlist
     - pass
     - pass
     - ``make grade-checks``
   * - coverage; mutants
     - 90%; 85% and 70%
     - 99.05% and 99.40%; 100% and 100%
     - speed-7
   * - own checks seen to fail on a planted fault
     - each
     - 3 of 3 (chain cut, cells over the ceiling, register-file lead)
     - speed-7 faults check
   * - equivalence of the final netlist with revision B's RTL
     - proved
     - proved in about 10 s (``make grade-equivalence``), and sign-off's equiv and rtl checks
     - speed-7
   * - DRC, LVS, router violations
     - none
     - 0, pass, 0
     - speed-7
   * - hand-off views, each read back
     - all
     - VIEWS PASS (``make grade-views`` into ``build/grade_900/views``)
     - speed-7

The ``make grade-checks`` figures were taken on the same layout in run speed-7.

Release 1.2
-----------

Release 1.2 is revision B after area and power recovery, released at commit ``bb7b470`` (runs recovery-1 and
signoff-8). It has revision B's RTL, bench and IDCODE. A physical ECO on revision B's routed database
(``make recovery``) took 2,320 of its 3,637 hold buffers out where the routed parasitics show them unneeded, gave 738
of the kept ones the kit's delay cells and added 14 delay cells where the routed result left an end under 3 ps
(specification, section *Hold repair*). The clock tree, ports, pins, pin order, outline and every other cell are
revision B's. The cells now fill 49.44% of the die, within the specification's 50% (run recovery-1). The workload's
power is 68.84 mW against revision B's 69.10 mW, and every margin holds: setup +49.1 ps at SS, hold +1.6 ps at FF,
+14.7 ps at TT and +24.2 ps at SS in every mode.

In run recovery-1 the recovered layout gave SIGNOFF PASS (30 checks, with ``--record``), and every project check
passed on it, with utilization judged against the ceiling alone and no pending row. Its equivalence with revision B's
RTL was proved, its pin order and LEF pins are release 1.1's, and its views read back. Commit ``bb7b470`` adds the
figures that run recorded, and of what a build reads it changes only the pending row's reason text. On it,
``signoff run signoff/grimma_op_revb_recovery.toml --release`` gave SIGNOFF PASS (31 checks, record 18 of 18,
29 min 42 s).

Run signoff-8 is one ``make signoff SIGNOFF_ARGS=--record`` of ``3c31d97`` from a clean clone with an empty build
folder and HOME, which took 113 min. It rebuilt all three layouts byte for byte (release 1.2's DEF sha256
``9c28182c5d89``), gave SIGNOFF PASS in all three configurations with every project check, proof, pin order, LEF pin
and views check passing, and recorded release 1.2's figures equal to those committed (run signoff-8's record).

.. figure:: layout_release_1_2.png

   Release 1.2, drawn from run recovery-1's DEF in the same way as release 1.0 below.

The figures below come from the sign-off of the recovered layout in run recovery-1 and in run signoff-8 (the clean
``make signoff`` of commit ``3c31d97``), which built the same layout byte for byte. Run recovery-1 sets release 1.1 and
release 1.2 side by side by mode and corner, and release 1.1's own figures are in run signoff-7. The ``make checks``
figures were taken on the recovered layout in run recovery-1.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - core clock at SS with 5% OCV and uncertainty, every mode
     - 800 MHz, and no worse than +44 ps for the recovery
     - setup +49.1 ps (func, capture, bist), +1,248.3 ps (shift)
     - recovery-1, signoff-8
   * - hold at FF, TT and SS, every mode, 10 ps uncertainty in
     - met
     - +1.6 ps FF, +14.7 ps TT, +24.2 ps SS
     - recovery-1, signoff-8
   * - placed timing before routing
     - WNS no worse than -62 ps
     - +82.2 ps at placement, +26.0 ps after the tree, +23.1 ps at global route (release 1.0's placement, which both
       ECOs keep)
     - flow of signoff-6 and signoff-8
   * - operations and grants per 1000 cycles
     - 1000, 1000
     - 1000, 1000
     - bench, ``+test=workload``
   * - uncontended latency
     - at most 7 cycles
     - 6 cycles
     - bench
   * - counters after a fabric reset
     - within the interface's bound (12 ``core_clk`` plus 12 ``fabric_clk`` cycles) at any clock ratio
     - ``+test=counter_restart`` passes (fails on release 1.0's RTL, 311 errors)
     - bench, eco-1
   * - cells
     - about 48,000
     - 32,451 synthesized, 37,692 placed (``TRACKER_DEPTH`` 48, see *Open items*)
     - recovery-1
   * - recovery goals, set from the diagnosis and plan
     - removed 2,689, resized 945, added 189, moved 945, nets rerouted 9,914, cell area 5,884.3 um2, power under
       69.09 mW
     - 2,320, 738, 14, 40, 5,235, 5,787.3 um2, 68.84 mW
     - recovery-1 goals and frozen checks
   * - outline and utilization
     - 1.6:1; cells and macros at most 50% of the die
     - 165.888 x 103.68 um, as released; 49.44% routed
     - recovery-1 (``make checks``)
   * - routing layers
     - signals M1 to M7, M8 and M9 power
     - met (sign-off routing check)
     - recovery-1
   * - SLVT share
     - at most 25%
     - 0.7% of cells
     - ``make checks``
   * - static IR drop at the workload's power
     - 2.4% (3% at 1.25 times)
     - 2.14% VDD, 2.07% VSS (estimate: macros typical-only)
     - recovery-1
   * - power of the workload
     - below release 1.1's 69.10 mW
     - 68.84 mW: combinational 2.32, sequential 4.79, clock 2.39, register files 59.35 (estimate)
     - recovery-1
   * - skew, ``core_clk`` registers, gated and ungated
     - 30 ps at SS and FF
     - 19.3 ps SS, 16.4 ps FF
     - ``make checks``
   * - register files' clock lead on the registers
     - 50 ps SS, 27 ps FF, within 10 ps
     - 48.2 to 50.9 ps SS, 18.3 to 30.6 ps FF
     - ``make checks``
   * - skew, ``fabric_clk`` and TCK registers
     - 30 ps
     - fabric 16.3 ps SS, 8.6 ps FF; TCK 2.6 ps SS, 5.0 ps FF
     - ``make checks``
   * - clock slew at register pins
     - 60 ps
     - 28.2 ps
     - recovery-1
   * - clock slew at every pin of the trees
     - 60 ps
     - 108.0 ps, 13 of 8,537 tree pins over (listed miss, see *Open items*)
     - signoff-10 (the item joined after recovery-1)
   * - ``scan_en`` reach to every scan and test enable, SS and FF
     - 2 ns (integration notes, section *Test*)
     - 928.7 ps SS, 416.0 ps FF
     - ``make checks``
   * - 16 chains within 5 flops, lockups
     -
     - 445 to 446 flops in revision B's order, 1 lockup latch at the one clock change
     - ``make checks``
   * - chain shift, BIST and four-state reset simulations on the final netlist
     - pass
     - pass
     - ``make checks``
   * - coverage
     - 90% lines and branches
     - 99.05% and 99.40%
     - recovery-1
   * - mutants
     - 85% and 70%
     - 100% and 100%
     - recovery-1
   * - own checks seen to fail on a planted fault
     - each
     - 3 of 3 in the recovery's configuration (chain cut, chain imbalance, cells over the ceiling)
     - recovery-1 faults check
   * - equivalence of the final netlist with revision B's RTL
     - proved
     - proved in 14 s (``make recovery-equivalence``), and sign-off's equiv check
     - recovery-1
   * - pin order; LEF pins
     - as released; as release 1.1's
     - as ``doc/pin_order.csv``; size and 1,069 pins equal to release 1.1's
     - recovery-1
   * - DRC, LVS, router violations
     - none
     - 0, pass, 0
     - recovery-1
   * - hand-off views, each read back
     - all
     - GDS, LEF, Liberty, netlists, SPEF, SDC, DEF, database: VIEWS PASS
     - recovery-1 (``make views`` into ``build/recovery/views``)

Release 1.1, revision B
-----------------------

Release 1.1 is revision B, released at commit ``8853b14`` (run signoff-7). Revision B removes the event counters'
clock-ratio bound after a fabric reset (review row W-12) and reads IDCODE 32'h2475_2001. It is a functional ECO on
release 1.0's routed database (``make revb-eco``, run eco-1). ``rtl/`` and ``tb/`` stay as released, and
``eco/revb`` holds the RTL and bench patches. The ECO added 44 cells and removed 12 inside the register file and the
TAP, and every other cell keeps its place. The same ``make signoff`` still builds it byte for byte (DEF sha256
``daf4ca6438b1``) and signs it off in its own configuration (runs signoff-8 to signoff-10).

Release 1.0
-----------

Release 1.0 is the frozen RTL in ``rtl/`` with the bench in ``tb/``, released at commit ``7f51cc7`` (run
signoff-6). The same ``make signoff`` still builds it byte for byte (DEF sha256 ``f42ec9f721fd``) and signs it off in
its own configuration (runs signoff-8 to signoff-10), with the listed misses under *Open items*.

.. figure:: layout.png

   The routed design of release 1.0 (runs signoff-5 and signoff-6), 165.888 by 103.68 um, without its wires:
   register files dark, flops blue, other cells grey, pins red.

The crossbar and AHB-Lite pins are on the north edge and the memory-controller, TAP and scan pins on the south edge.
The 288-bit pass-through bus runs from the flop column at the west edge to the east edge. The lock-table and
wait-list macros stand in columns on both sides with pin channels between them, and the grant queue sits at the south
centre. Release 1.0 has 39,966 cells, 5,984 um2 of cells and 2,715 um2 of macros, setup +49.2 ps at SS and hold
+12.6 ps at FF in every mode, and no router, DRC or LVS fault. Release 1.1 keeps every cell's place, and release 1.2
keeps them too, less 2,320 hold buffers, with 738 buffers resized and 14 delay cells added (run recovery-1).

Open items
----------

The project's layout figures also read the clock slew at every pin of the clock trees, and the register-file branch
of releases 1.0 to 1.2 misses the 60 ps with 108.0 ps. The item joined after their release runs, and their layouts may
not change, so ``make signoff`` prints it as a listed miss on all three. A release is signed off when sign-off passes
and the project's checks pass, so this miss stands against releases 1.0 to 1.2.

The pending list (``signoff/pending``) holds six project rows. One is the routed utilization of releases 1.0 and
1.1, 50.58% and 50.59% of the die against the specification's 50%, and releases 1.2 to 1.6 are judged without it.
One is the clock slew at the register-file branch of releases 1.0 to 1.2, and releases 1.3 to 1.6 are judged
without it. Two are release 1.4's lead windows at SS and FF. Releases 1.5 to 1.7 are judged with no pending row at
all. Two name releases 1.8 and 1.9, the ``core_clk`` skew at SS of both and the clock slew of release 1.9, and only
those rows may excuse a miss on them.

Releases 1.6 and 1.7 carry revision C's five faults, which revision D mends (run revd-1): a fabric reset alone in
traffic drops requests and releases and sends grants with slice bits 0, requests to free lines can wait for ever
behind a request held for a full set or tracker, BIST copies can take cleared results and a start can run without
its fields after a reset of its source, a transfer at edge *k*\ +2 of a core reset goes uncounted, and the ready
outputs rise for one cycle between March C- and the init sweep.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause and state
   * - ``core_clk`` skew at SS of releases 1.8 and 1.9
     - 32.1 ps and 33.5 ps against 30 ps (FF 20.3 and 19.5 ps)
     - The clock gates of the 48 tracker lines hang early off the tree, and under each the tree builder puts three
       levels of small buffers to registers spread over tens of microns, which come out later than the ungated
       registers by an amount that changes from layout to layout. In release 1.8 the sizing that keeps every tree
       edge under 60 ps moves the snoop scheduler's registers about 5 ps earlier, and in release 1.9 a sharper aim
       for the tree builder took the skew from 41.7 to 33.5 ps. Fifteen layouts with five kinds of change to the tree
       are in run revd-2. Listed in ``signoff/pending``. Sign-off's own clock and timing checks pass (its clock skew
       30.4 and 29.8 ps). Not tried: sizing the tree on routed wires, and placing each tracker line's registers
       together.
   * - clock slew of release 1.9
     - 63.6 ps at ``clkbuf_leaf_0__08084_/A``, 2 of 9,247 tree pins over 60 ps
     - Behind the root buffer of a gated tracker line, whose routed edges come out up to 18 ps slower than estimated.
       The sharper aim that meets the item (56.8 ps at 22 ps) takes the cells to 5,956 um2, over the ceiling (run
       revd-2). Listed in ``signoff/pending``.
   * - hold model at one output of releases 1.8 and 1.9
     - ``ahb_hrdata[31]`` 2.6 ps (SS) and 2.3 ps (FF) later than the flat block's earliest arrival in release 1.8,
       ``neighbor_wdata_out[287]`` 5.3 ps and ``[0]`` 2.1 ps in release 1.9, against the views check's 2 ps
     - The early companion library moves each clock-to-output table by the flat block's earliest less latest arrival,
       at the input slew of the latest path, and at these outputs the two paths' slews differ more than elsewhere.
       The views check fails on both, a listed miss with no pending row, so ``make signoff`` ends in an error for
       them. Release 1.7's views pass with the same scripts. A chip that times hold at those outputs from the models
       keeps 6 ps of margin there (integration notes).
   * - release 1.9's thin margins
     - cell area 5,884.27 um2 against 5,884.306 um2 (utilization 50.00%); hold +11.4 ps at FF
     - The sharper tree aim took 23 um2 more than release 1.7's settings (5,861 um2). The next sharper aim crossed the
       ceiling (run revd-2).
   * - lead windows of release 1.4
     - SS: the grant queues' four pins 3.4 to 4.5 ps over release 1.2's own lead plus 5 ps; FF: six pins 0.02 to
       1.21 ps under release 1.2's own
     - A branch whose every pin keeps its slew within the aim cannot lead the grant queues less at SS without leading
       them less at FF, where they keep 0.3 to 1.0 ps, since a buffer moves its delay about twice as far at SS as at
       FF. The FF misses come from release 1.2's own leads, set by its old leaves' 108 ps edges. Ten attempts over
       three structures are in run clock-2. Listed in ``signoff/pending``. Setup into the grant queues keeps more
       than 200 ps, hold into the other macros more than 45 ps at FF.
   * - clock slew at every pin of the trees, releases 1.0 to 1.2
     - 108.0 ps (13 of 8,537 tree pins over in release 1.2) against 60 ps
     - Each leaf buffer of their register-file branch drives both 25 fF clock pins of its macro and is sized for the
       arrival that gives the 50 ps lead, so its edges are slow. The item joined the layout figures after their
       release runs, and their layouts may not change. It is listed in ``signoff/pending``. Sign-off's own clock slew
       at the register pins is 28.2 ps (release 1.2). Release 1.3 meets the item with a branch sized for its edges
       and a tree aimed at 30 ps (57.9 ps, runs speed-6 and speed-7), and release 1.4 with its rebuilt branch
       (55.3 ps, run clock-2).
   * - FF lead of releases 1.5 and 1.6
     - 20.6 ps against its 20 ps floor at ``u_table_sram_1.u_macro/rclk``
     - Met by 0.6 ps. Routed leads come out up to 5 ps under their estimates at FF, and the branch is chosen on
       estimated wires with 4 ps in hand (run spares-1).
   * - hold margin of releases 1.5 and 1.6
     - +6.6 ps and +7.4 ps at FF on a pass-through port
     - Met with the 10 ps uncertainty and release 1.5's +5 ps floor. Sign-off times the pass-through ports about
       1.7 ps lower than the flow, and the routed ECO mends every end under 8 ps (runs spares-2 and spares-3).
   * - release 1.7's tracker and snoop queue
     - on the released layout the tracker's cells centre at y = 113.1 um, in the macro block's upper half, and the
       snoop scheduler's at y = 58.4 um; its 98 output and spare registers stand under their pins, the 49 outputs'
       at most 18.2 um from them (run tall-2)
     - Review row TL-04 puts the tracker and the whole scheduler in the north band. A placement region acts as a
       fence, and fencing whole units there kept out the synthesized logic between them and cost up to 470 ps of
       setup at placement (run tall-1). The crossbar ports kept at least +155 ps at SS on the first tree, and
       sign-off's port timing passes (run tall-3).
   * - release 1.7's thin margins
     - cell area 5,872.6 um2 against 5,884.3 um2; worst bump phase 2.77% against 3% at 1.25 times the power; hold
       +8.8 ps at FF
     - The entry and scan-input buffers, the larger tree buffers and the deeper tree took about 60 um2 (run tall-2).
       The drop at phase 14.72 um is set by the bump array: the west third of the die lies 40 um and more from every
       VSS bump, and the M8 and M9 straps are at their least spacing.
   * - thinnest clock slew of release 1.3
     - 57.9 ps against 60 ps at ``clkbuf_leaf_0__08035_/A``
     - Met by 2.1 ps. A ``BUFx5`` that the tree builder chose behind a clock gate drives 16 fF, and nothing in the
       flow sizes it again (run speed-7).
   * - hold margin of release 1.3
     - +5.2 ps at FF
     - Met with the 10 ps uncertainty in. The flow keeps 5 ps in hand and the routed ECO stage 3 ps (specification,
       section *Hold repair*).
   * - planted faults of release 1.3's configuration
     - 3 (chain cut, cells over the ceiling, register-file lead) against release 1.0's 13
     - The grade shares release 1.0's pin, outline and RTL checks, which release 1.0's configuration plants faults
       for.
   * - utilization of releases 1.0 and 1.1
     - 50.58% and 50.59% routed against 50%
     - One definition is used (cells with signal pins and macros over the die). The outline was fixed at freeze from
       run signoff-3's 5,863 um2 of cells, the frozen RTL routes to 5,984 um2, and neither released layout may
       change. It is listed in ``signoff/pending``, and the check prints it as a listed miss. Release 1.2 meets it
       (49.44%, run recovery-1).
   * - cell count
     - 32,451 (release 1.0: 32,343; release 1.3: 32,488) against about 48,000
     - With ``TRACKER_DEPTH`` at its legal maximum of 48 the design holds what its function needs, and nothing was
       added (specification, section *Floorplan*).
   * - counter restart at slow ``core_clk``
     - release 1.0 only
     - Release 1.0's counters may count a few events too many after a fabric reset with a ``core_clk`` period above
       about twice the ``fabric_clk`` period (review row W-12), and revision B fixes it. Both revisions need the
       ``fabric_clk`` period below 14 ``core_clk`` periods (R3-3).
   * - planted faults of the ECO configurations
     - 3 in revision B's, 3 in the recovery's and 3 in the clock-branch ECO's (weak leaf, late leaf, chain cut),
       against release 1.0's 13
     - Each ECO configuration damages its own netlist and DEF where its stage could (revision B: chain cut, weak
       ``scan_en`` tree, weak ``fabric_clk`` leaf; recovery: chain cut, unequal chains, cells over the ceiling). The
       pin-order, outline and RTL faults of release 1.0's configuration act on files and sources that the ECOs share
       or patch, and were not repeated.
   * - hold margin of releases 1.2 and 1.4
     - +1.6 ps and +2.3 ps at FF (release 1.1: +12.6 ps)
     - Met with the 10 ps uncertainty in. The recovery keeps 5 ps in its model and 3 ps in its routed check
       (specification, section *Hold repair*).
   * - hold buffers on logic pins
     - 576 kept in release 1.2
     - Trees that feed a pin of logic stay as they were, because the plan's model would count a path through two
       trees twice (run recovery-1).

Building the releases
---------------------

``make signoff`` builds eight layouts: releases 1.0 to 1.3, 1.5 and 1.7 to 1.9. Releases 1.4 and 1.6, ECOs that no
later layout starts from, keep their targets, which ran with all the others at commit ``b939274`` (run signoff-14).
The ECOs, the grade and the later releases can also be built and checked on their own:

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make revb-eco``
     - revision B: patched sources in ``build/revb``, their synthesis, the synthesized difference and the ECO on
       release 1.0's routed database, to GDS
   * - ``make revb-equivalence``
     - the ECO's netlist against revision B's RTL
   * - ``make recovery``
     - release 1.2: revision B's routed timing one corner at a time, the plan for its hold buffers and the ECO on its
       routed database, to GDS
   * - ``make recovery-diagnosis``
     - the diagnosis of revision B's hold buffers and power (``build/recovery/diagnosis.rpt``), after a sign-off run
       of revision B
   * - ``make recovery-equivalence``
     - the recovered netlist against revision B's RTL
   * - ``make grade-final``
     - the 900 MHz grade (release 1.3) from revision B's sources to GDS in ``build/grade_900``; ``grade-synth``,
       ``grade-place`` and the rest stop at a stage
   * - ``make grade-diagnosis``
     - revision B's layout timed by path group at the grade's constraints (run speed-1)
   * - ``make clock-branch``, ``clock-branch-checks``, ``clock-branch-equivalence``, ``clock-branch-views``
     - release 1.4: the ECO on release 1.2's routed database and its final stage in ``build/clock_branch``, its
       checks, proof and views
   * - ``make clock-branch-diagnosis``
     - the branch's slews, leads and timing by group on a routed layout (run clock-1)
   * - ``make spares-final``
     - release 1.5 from revision B's sources to GDS in ``build/spares``, with its spare islands; ``spares-place`` and
       the rest stop at a stage
   * - ``make revc-sources``
     - revision C's patched sources and bench in ``build/revc``
   * - ``make revc-metal``, ``revc-metal-checks``, ``revc-metal-equivalence``, ``revc-metal-views``
     - release 1.6: revision C synthesized with release 1.5's settings, the metal-only ECO on release 1.5's routed
       database and its final stage in ``build/revc_metal``, its checks (``check-revision`` among them), proof and
       views
   * - ``make revc-metal-masks``
     - the cells, nets and masks of release 1.6 that differ from release 1.5 (``build/revc_metal/masks.txt``)
   * - ``make revd-sources``, ``revd-stuck-cells``
     - revision D's patched sources and bench in ``build/revd``, and its bench's BIST run with two stuck cells held
       in one macro from outside the bench
   * - ``make revd-final``, ``revd-checks``, ``revd-equivalence``, ``revd-views``, ``revd-check-floorplan-final``
     - release 1.8 from revision D's sources to GDS in ``build/revd_wide``, and its checks, proof, views and floorplan
       check; ``revd-place`` and the rest stop at a stage
   * - ``make revd-tall-final``, ``revd-tall-checks``, ``revd-tall-equivalence``, ``revd-tall-views``,
       ``revd-tall-ir-phases``, ``revd-tall-check-bumps``
     - release 1.9 the same in ``build/revd_tall``, with its drop at the eight bump phases and its feed points
   * - ``make doc/layout.png``
     - the picture of release 1.0, from the routed DEF
   * - ``make doc/layout_release_1_2.png``
     - the same picture of release 1.2, from the recovered DEF
   * - ``make doc/layout_release_1_3.png``
     - the same picture of release 1.3, the 900 MHz grade
   * - ``make doc/layout_release_1_4.png``, ``make doc/layout_release_1_5.png``, ``make doc/layout_release_1_6.png``
     - the same pictures of releases 1.4, 1.5 and 1.6, the last two with their spare islands and release 1.6 with
       the nets that its change routed again
   * - ``make doc/layout_release_1_7.png``, ``make doc/layout_release_1_8.png``, ``make doc/layout_release_1_9.png``
     - the same pictures of releases 1.7 to 1.9

``eco/`` holds revision B's patches and functional ECO, and the recovery's diagnosis, plan and physical ECO, whose
routed hold check the 900 MHz grade's and release 1.5's flows also run, release 1.4's clock-branch ECO and
revision C's patches and metal-only ECO, and revision D's patches. ``signoff/`` holds the sign-off configurations of
the ten releases, their locked limits and the pending list.
