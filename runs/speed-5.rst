speed-5: the 900 MHz grade signed off
=====================================

The layout of commit ``fef0e0e`` (``make grade-final``; DEF sha256 ``a61c6320a4fe``) is the grade that release 1.3
ships. Its flow is release 1.0's with the settings of ``flow/config_900.mk``: synthesis at 1.111 ns, setup repair
aimed 45 ps past the period from placement on, the grid from the drop map of run speed-3, the chains stitched again
along the tree's leaves with the first stitching's lockup latch, hold repaired from the tree on with the kit's delay
cells and 5 ps in hand, and the routed ECO stage, which found no end under 3 ps of hold slack and changed nothing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (flow's timing)
     - hold WNS
   * - placement, ideal clocks
     - +38.8 ps (the grade needs +35 ps)
     - -10.7 ps (not repaired yet)
   * - clock tree, before and after repair
     - -88.3 ps, +55.5 ps
     - -137.6 ps, +6.5 ps
   * - global route (183 gcell edges over capacity, release 1.0 50)
     - +60.8 ps
     - +6.9 ps
   * - routed, extracted, after the routed ECO (no router violation)
     - +67.7 ps
     - +5.3 ps

``signoff run signoff/grimma_op_900.toml -j 8 --record`` gave SIGNOFF PASS with 30 checks (antenna, rebuilt, levels
and record not applicable) and wrote the 16 figures that ``runs/signoff.csv`` keeps for ``grimma_op_900``:

.. code-block:: text

   PASS  goals        13 of 13 items passed
   PASS  faults       3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grimma_op_900: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - revision B at 800 MHz (signoff-7)
     - release 1.2 (recovery-1)
     - release 1.3, the grade
   * - setup at SS, func, capture, BIST / shift
     - +49.2 / +1,248.4 ps
     - +49.1 / +1,248.3 ps
     - +66.2 / +1,236.5 ps at 1.111 ns
   * - setup at TT / FF
     -
     -
     - +184.9 / +246.1 ps
   * - hold at FF / TT / SS, every mode
     - +12.6 / +21.0 / +29.7 ps
     - +1.6 / +14.7 / +24.2 ps
     - +4.9 / +16.8 / +29.0 ps
   * - clock skew, port skew, clock slew at register pins
     - 17.0, 10.6, 28.1 ps
     - 17.1, 10.6, 28.2 ps
     - 26.3, 11.9, 35.5 ps
   * - workload power (estimate)
     - 69.10 mW
     - 68.84 mW
     - 76.98 mW: register files 66.59, internal 54.81, switching 3.97, leakage 1.31, clock 2.50, sequential 5.31,
       combinational 2.58
   * - static drop VDD / VSS (limit 2.4%)
     - 2.15% / 2.07%
     - 2.14% / 2.07%
     - 2.01% (14.1 mV) / 1.98% (13.9 mV)
   * - cells: synthesized, placed, area
     - 32,461, 39,998, 5,986.5 um2
     - 32,461, 37,692, 5,787.3 um2
     - 32,488, 37,891, 5,755.8 um2 (goal 5,884.3)
   * - hold cells (``scripts/hold_ends.py``): register data, logic, scan inputs
     - 3,637: 1,202, 420, 2,009
     - 1,331 kept or added
     - 1,347: 1,088, 191, 68 (``HB1xp67`` 900, ``HB2xp67`` 241, ``HB3xp67`` 153, ``HB4xp67`` 53)
   * - coverage, mutants
     - 99.05% / 99.40%, 100% / 100%
     - 99.05% / 99.40%, 100% / 100%
     - 99.05% / 99.40%, 100% / 100%

The goals hold the die at 165.89 by 103.68 um and 17,199 um2, the cell area, and setup at SS in every mode; the frozen
check finds no change of ports, pins, pin order or outline against release 1.2's DEF. The planted faults (a cut chain,
cells over the ceiling, a register file's clock buffer made a delay cell) each fail the check that they aim at.

The project's checks on the same layout (``make grade-checks``) pass: the shift simulation through the 16 chains of
445 and 446 flops with one lockup latch, March C- on the netlist with ``core_clk`` at 1.111 ns, the four-state reset
simulation, utilization 49.25% (5,756 um2 of cells), SLVT 1.9% of the cells (709), ``core_clk`` register skew
29.9 ps at SS and 14.1 ps at FF, the register files' lead 50.9 to 53.9 ps at SS and 23.4 to 35.6 ps at FF,
``scan_en`` reach 1,043.9 ps at SS. ``make grade-equivalence`` proved the final netlist equal to revision B's RTL in
about 12 s, ``make check-pin-order`` found release 1.2's pin order, ``make grade-views`` built and read back every
view (VIEWS PASS), and ``scripts/lef_pins.py`` found the LEF's size and its 1,069 pins equal to release 1.2's.

The skew at SS meets its 30 ps by 0.1 ps, and hold at FF keeps +4.9 ps with the 10 ps uncertainty in. The clock slew
at every pin of the trees, which the layout figures measure since commit ``d88a3eb``, is 135.1 ps at the grant
queue's register-file branch buffer against 60 ps (108.0 ps in releases 1.0 to 1.2), and is on the pending list. Not
run: the Murphi models (the RTL is revision B's, unchanged), anything at chip level, and a layout of the forwarding
change of run speed-1's RTL study.
