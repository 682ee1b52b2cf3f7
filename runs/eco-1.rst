eco-1: revision B on release 1.0's routed layout
================================================

Source: commit ``8c0df9f`` (release 1.0's RTL and flow, with ``eco/revb``), ``make revb-eco`` on a build folder in
which ``make final`` had rebuilt release 1.0's layout byte for byte (DEF sha256 ``f42ec9f721fd``).

What the patch changes, and why
-------------------------------

``eco/revb/rtl.patch`` replaces the counters' fixed four-edge restart after a fabric reset by a four-phase handshake
with the core (review row W-12: release 1.0 counted too many events with a ``core_clk`` period above about twice the
``fabric_clk`` period), and moves the IDCODE's version field to 2. The handshake was reviewed before the patch was
written (review rows R3-1 to R3-5), and the reviewed proposal's ``clear_again`` flop was dropped because it changed no
count.

Synthesized difference
----------------------

Revision B's copy synthesized with the release's settings to 32,461 cells (release 32,353). Compared register by
register (``build/revb/flow/eco/synth_difference.rpt``):

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - registers added
     - 6 (``clear_request``, ``clear_dropped``, ``counter_rebase``, ``counter_clear_ack``, two ``u_counter_ack_sync``)
   * - registers removed
     - 4 (``counter_hold[3:0]``)
   * - ends whose cone differs
     - 2 (``u_tap.data_shift[28]`` and ``[29]``, the IDCODE bits)
   * - ends equal under the key-point pairs
     - 257 (``counter_hold[3]`` to ``counter_rebase`` for the 256 count flops, ``counter_hold[0]`` to
       ``clear_request`` for the core-side synchronizer)
   * - ends proved equal
     - 17,455
   * - cells added, removed
     - 43 (37 logic, 6 registers), 12 (8 logic, 4 registers)

The key-point pairs keep the ECO small: without them the 256 count flops' cones would have been copied.
Revision B's goals were set from these counts before the physical ECO ran: cells_added at most 86, cells_removed at
most 24, cells_moved 0, nets_rerouted at most 352.

Physical ECO
------------

The ECO took 9 to 10 s and the final stage (extraction, reports, GDS) 13 to 20 s. Every new flop went into a chain
beside a flop of its own clock and took that flop's clock leaf; the removed flops were bridged out. Repair ran with
cell moves, re-placement and buffer removal switched off and added one hold buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - revision B
   * - cells added / removed / resized / moved (frozen check)
     -
     - 44 / 12 / 0 / 0
   * - nets rerouted (frozen check)
     -
     - 107
   * - ports, pins, pin order, outline, placement, clock tree (frozen check)
     -
     - unchanged but for the listed ECO cells
   * - chains
     - 445 to 446 flops, 1 lockup latch
     - 445 to 446 flops, 1 lockup latch
   * - worst setup, flow's final report (both corners)
     - +35.6 ps
     - +35.6 ps
   * - worst hold, flow's final report
     - +13.3 ps
     - +13.4 ps
   * - ends of the change at global route, hold FF before / after repair
     -
     - +7.1 / +20.4 ps
   * - router DRC
     - 0
     - 0
   * - core_clk registers skew SS / FF
     - 19.2 / 16.4 ps
     - 19.2 / 16.4 ps (6,521 pins)
   * - fabric_clk registers skew FF
     - 8.8 ps
     - 8.7 ps (605 pins)
   * - register-file lead SS / FF
     - 48.2-50.9 / 18.3-30.6 ps
     - the same
   * - scan_en reach SS / FF
     - 930.1 / 421.4 ps
     - 930.1 / 421.4 ps (7,180 pins)

The change reached no more cells than the synthesized difference (44 added against 43, the one more being the hold
buffer) and moved no cell of the release.

Checks on the ECO's result
--------------------------

* Sign-off's frozen check in revision B's configuration: PASS (7 of 7 items).
* Equivalence of the ECO's netlist with revision B's RTL (``make revb-equivalence``): proved in 13 s.
* ``make checks`` on the ECO's netlist and DEF with revision B's chain report: scan shift through every chain,
  BIST, four-state reset and the layout figures pass; utilization is the listed miss of the pending list.
* Revision B's bench, mutants and coverage (sign-off, function checks): 12 of 12 runs, mutants 30 of 30 and 20 of 20,
  coverage 99.05% lines and 99.40% branches. The bench's counter restart run fails on release 1.0's RTL (W-12
  round: ``counter 0 reads 79 after a quiet 4-cycle fabric reset at 0.600 ns, lag 0.438, expected 68``, 311 errors
  in all) and passes on revision B's.

Sign-off of revision B
----------------------

``signoff run signoff/grimma_op_revb.toml -j 6 --out build/signoff/revb`` on the ECO's layout of commit ``8c0df9f``
(26 min) passed 29 checks and failed one, record, because ``runs/signoff.csv`` then held no figures for the
configuration ``grimma_op_revb``. Run signoff-7 (release 1.1, ``runs/signoff-7.rst``) then ran ``make signoff
SIGNOFF_ARGS=--record`` over both revisions from a clean clone of commit ``8e6190f``: the ECO came out byte for byte
as in this run (DEF sha256 ``daf4ca6438b1``), and revision B's configuration gave SIGNOFF PASS with 30 checks passed,
among them its three planted faults, with record writing its figures.

Before and after, by mode and corner
------------------------------------

Sign-off's figures of release 1.0 and revision B from the two reports of run signoff-7
(``build/signoff/full/report.json`` and ``build/signoff/revb/report.json``). The table is the output of
``python3 scripts/compare_reports.py build/signoff/full/report.json build/signoff/revb/report.json "release 1.0"
"revision B"``, pasted unchanged. Slack is each mode's worst at each corner, with the 5% on-chip variation; power is
the workload's at the power corner, macros with their Liberty power plus the 1.5 mW per macro that sign-off adds; the
IR drop is sign-off's static analysis on VDD.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - revision B
     - change
   * - setup slack func SS (ps)
     - +49.2
     - +49.2
     - 0
   * - setup slack func TT (ps)
     - +236.5
     - +236.8
     - +0.3
   * - setup slack func FF (ps)
     - +316.1
     - +315.5
     - -0.6
   * - setup slack shift SS (ps)
     - +1248.3
     - +1248.4
     - 0
   * - setup slack shift TT (ps)
     - +1304.4
     - +1304.4
     - 0
   * - setup slack shift FF (ps)
     - +1335.1
     - +1335.1
     - 0
   * - setup slack capture SS (ps)
     - +49.2
     - +49.2
     - 0
   * - setup slack capture TT (ps)
     - +236.5
     - +236.8
     - +0.3
   * - setup slack capture FF (ps)
     - +316.1
     - +315.5
     - -0.6
   * - setup slack bist SS (ps)
     - +49.2
     - +49.2
     - 0
   * - setup slack bist TT (ps)
     - +236.5
     - +236.8
     - +0.3
   * - setup slack bist FF (ps)
     - +316.1
     - +315.5
     - -0.6
   * - hold slack func SS (ps)
     - +29.7
     - +29.7
     - 0
   * - hold slack func TT (ps)
     - +21.0
     - +21.0
     - 0
   * - hold slack func FF (ps)
     - +12.6
     - +12.6
     - 0
   * - hold slack shift SS (ps)
     - +29.7
     - +29.7
     - 0
   * - hold slack shift TT (ps)
     - +21.0
     - +21.0
     - 0
   * - hold slack shift FF (ps)
     - +12.6
     - +12.6
     - 0
   * - hold slack capture SS (ps)
     - +29.7
     - +29.7
     - 0
   * - hold slack capture TT (ps)
     - +21.0
     - +21.0
     - 0
   * - hold slack capture FF (ps)
     - +12.6
     - +12.6
     - 0
   * - hold slack bist SS (ps)
     - +29.7
     - +29.7
     - 0
   * - hold slack bist TT (ps)
     - +21.0
     - +21.0
     - 0
   * - hold slack bist FF (ps)
     - +12.6
     - +12.6
     - 0
   * - clock skew (launch/capture pairs) (ps)
     - 17.0
     - 17.0
     - 0
   * - port skew (ps)
     - 10.6
     - 10.6
     - 0
   * - mean core_clk latency SS (ps)
     - 237.6
     - 237.6
     - 0
   * - clock slew (ps)
     - 28.1
     - 28.1
     - 0
   * - power, workload (mW)
     - 69.09
     - 69.10
     - 0
   * - power, register files (mW)
     - 59.35
     - 59.35
     - 0
   * - power, clock (mW)
     - 2.39
     - 2.39
     - 0
   * - power, sequential (mW)
     - 4.79
     - 4.79
     - 0
   * - power, combinational (mW)
     - 2.57
     - 2.57
     - 0
   * - power, leakage (mW)
     - 1.30
     - 1.30
     - 0
   * - static IR drop (%)
     - 2.15
     - 2.15
     - 0
   * - static IR drop (mV)
     - 15.08
     - 15.08
     - 0
   * - synthesized cells
     - 32,343
     - 32,451
     - +108
   * - registers
     - 7,388
     - 7,390
     - +2
   * - placed cells
     - 39,966
     - 39,998
     - +32
   * - cell area (um2)
     - 5,983.8
     - 5,986.5
     - +2.7
   * - wire length (um)
     - 367,633
     - 367,860
     - +227.5
   * - vias
     - 454,387
     - 454,670
     - +283
   * - timed endpoints
     - 65,294
     - 65,310
     - +16

Every setup and hold figure moved by less than 1 ps: the worst setup at FF lost 0.6 ps and at TT gained 0.3 ps (the
paths behind those two figures were not read). Power, IR drop, clock skew, latency and slew are unchanged to the reported
digits.

The project's skew groups (``make checks`` on both final layouts in run signoff-7):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0 SS / FF
     - revision B SS / FF
   * - ``core_clk`` registers
     - 19.2 / 16.4 ps
     - 19.2 / 16.4 ps
   * - register-file lead on the ``core_clk`` registers' mean
     - 48.2 to 50.9 / 18.3 to 30.6 ps
     - 48.2 to 50.9 / 18.3 to 30.6 ps
   * - ``fabric_clk`` registers
     - 16.7 / 8.8 ps
     - 16.4 / 8.7 ps
   * - TCK registers
     - 2.6 / 5.0 ps
     - 2.6 / 5.0 ps
   * - ``scan_en`` reach
     - 930.1 / 421.4 ps (7,178 pins)
     - 930.1 / 421.4 ps (7,180 pins)

The ``fabric_clk`` group lost four flops (``counter_hold``) and gained six, which took their clocks from neighbours'
leaves; its skew fell by 0.3 ps at SS.

The port timing of the two sets of views (``port_timing.txt``) differs in 17 of its 54 rows, by at most 2.2 ps: the
AHB ports ``ahb_hreadyout`` and ``ahb_hrdata[31]`` leave up to 2.2 ps later, ``ahb_hwdata[0]`` needs up to 1.7 ps less
hold, and the others move by 0.5 ps or less.

Not run on revision B: the Murphi protocol models (the patch changes no message or pipeline rule) and anything at chip
level. Revision B's planted faults are three (a chain cut in the
ECO's netlist, a weak ``scan_en`` tree and a weak ``fabric_clk`` leaf in its DEF), against thirteen for release 1.0;
the others damage files that revision B shares with the release (pin order, outline) or sources that it patches.
