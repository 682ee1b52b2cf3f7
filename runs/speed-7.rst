speed-7: the 900 MHz grade with clock edges within 60 ps
=======================================================

The layout of commit ``c90c62e`` (``make grade-final``, with the settings of ``8dcf7d9``; DEF sha256 ``d657e2aec3e8``)
is the grade that release 1.3 ships in place of run speed-5's. It is speed-5's flow with the clock trees sized for their edges (run
speed-6; specification, section *Speed grade at 900 MHz*, *Clock edges*): the tree aims its register clock pins at
30 ps, and the register-file branch has one leaf buffer for each macro clock pin and delay stages ahead of each
group's trunk. Synthesis, floorplan and placement are speed-5's, unchanged.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (flow's timing)
     - hold WNS
   * - placement, ideal clocks
     - +38.8 ps (the grade needs +35 ps), as speed-5
     - -10.7 ps (not repaired yet)
   * - clock tree, before and after repair
     - -57.4 ps, +67.2 ps (speed-5: -88.3, +55.5)
     - -133.3 ps, +5.3 ps
   * - global route (140 gcell edges over capacity after repair, all with free tracks; speed-5 183)
     - +67.1 ps
     - +7.3 ps
   * - routed, extracted, after the routed ECO (no router violation; the ECO found no end under 3 ps)
     - +85.7 ps
     - +5.2 ps

``signoff run signoff/grimma_op_900.toml -j 8 --record --out build/signoff/grade_900`` on commit ``c90c62e`` gave
SIGNOFF PASS with 30 checks (antenna, rebuilt, levels and record not applicable) in 26 min 35 s, and wrote the 16
figures that ``runs/signoff.csv`` keeps for ``grimma_op_900``:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 512 s
   PASS  clocks       44 of 44 items passed, 1433 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       3 of 3 items passed, 152 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grimma_op_900: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - speed-5 (release 1.3 as first recorded)
     - speed-7
   * - setup at SS, func, capture, BIST / shift
     - +66.2 / +1,236.5 ps
     - +83.3 / +1,235.4 ps at 1.111 ns
   * - setup at TT / FF
     - +184.9 / +246.1 ps
     - +193.7 / +249.8 ps
   * - hold at FF / TT / SS, every mode
     - +4.9 / +16.8 / +29.0 ps
     - +5.2 / +12.7 / +21.5 ps
   * - clock skew, port skew, clock slew at register pins (sign-off)
     - 26.3, 11.9, 35.5 ps
     - 23.2, 9.7, 22.1 ps
   * - mean ``core_clk`` latency at SS (sign-off)
     - 230.3 ps
     - 247.3 ps
   * - workload power (estimate)
     - 76.98 mW
     - 77.69 mW: register files 66.59, internal 55.39, switching 4.10, leakage 1.31, clock 3.17, sequential 5.34,
       combinational 2.60
   * - static drop VDD / VSS (limit 2.4%)
     - 2.01% / 1.98%
     - 2.02% (14.1 mV) / 1.98% (13.9 mV)
   * - cells: synthesized, final, area
     - 32,488, 37,891, 5,755.8 um2
     - 32,488, 37,737, 5,775.1 um2 (goal 5,884.3)
   * - hold cells (``scripts/hold_ends.py``): register data, logic, scan inputs
     - 1,347: 1,088, 191, 68
     - 1,104: 966, 65, 73 (``HB1xp67`` 780, ``HB2xp67`` 179, ``HB3xp67`` 116, ``HB4xp67`` 29)
   * - coverage, mutants
     - 99.05% / 99.40%, 100% / 100%
     - 99.05% / 99.40%, 100% / 100%

The sharper tree costs 0.67 mW of clock power (2.50 to 3.17 mW) and makes the ``core_clk`` tree about 17 ps later; setup
gains 17 ps at SS and the hold cells fall by 243, as the tree's skew falls from 26.3 to 23.2 ps.

The project's checks on the same layout (``make grade-checks``) pass: the shift simulation through the 16 chains of
445 and 446 flops with one lockup latch, March C- on the netlist with ``core_clk`` at 1.111 ns, the four-state reset
simulation, utilization 49.37% (5,775 um2 of cells), SLVT 2.7% of the cells (1,010), ``core_clk`` register skew
24.9 ps at SS and 15.6 ps at FF, the register files' lead 50.4 to 54.6 ps at SS and 20.1 to 25.0 ps at FF, the clock
slew at every pin of the trees 57.9 ps at worst (0 of 8,935 pins over 60 ps), ``scan_en`` reach 1,050.5 ps at SS.

.. code-block:: text

   PASS core_clk registers skew ss: 24.9 ps, target 30 ps
   PASS register file offset ss: lead of 50.4 to 54.6 ps on the core_clk registers' mean of 257.1 ps, target 50 ps within 10 ps
   PASS register file offset ff: lead of 20.1 to 25.0 ps on the core_clk registers' mean of 129.1 ps, target 27 ps within 10 ps
   PASS clock_slew: 57.9 ps at the worst of 8935 tree pins (0 without a slew), limit 60 ps
   LAYOUT FIGURES PASS

``make grade-equivalence`` proved the final netlist equal to revision B's RTL in about 10 s, ``make check-pin-order``
found release 1.2's pin order, ``make grade-views`` built and read back every view (VIEWS PASS), and
``scripts/lef_pins.py`` found the LEF's size and its 1,069 pins equal to release 1.2's.

Thinnest margins: the clock slew at ``clkbuf_leaf_0__08035_/A``, behind a clock gate, keeps 2.1 ps (a ``BUFx5`` that the
tree builder chose drives 16 fF); hold at FF keeps +5.2 ps with the 10 ps uncertainty in. Not run: the Murphi models
(the RTL is revision B's, unchanged) and anything at chip level.
