speed-3: delay cells from the tree on, 45 ps aimed at placement
===============================================================

Run speed-2's three fixes went into one run (commit ``34d71ac``): the kit's delay cells are let out of the bar only
from the clock tree on, a net behind a new port buffer that carries the port's name is renamed, and setup repair aims
45 ps past the period from placement on. The routed ECO stage, which times the routed layout one corner at a time and
gives every end under 3 ps of hold slack a delay cell, was then added and run on the routed database (commit
``a2ffddb``).

.. list-table::
   :header-rows: 1

   * - stage
     - speed-2
     - speed-3
   * - placement, setup at SS, ideal clocks
     - +24.0 ps
     - +40.8 ps
   * - clock tree, before repair
     -
     - -84.4 ps
   * - clock tree, after repair
     - +8.3 ps
     - +50.2 ps
   * - global route
     - +20.9 ps
     - +63.6 ps
   * - routed, flow's timing, setup / hold
     - +29.2 / +8.8 ps
     - +65.0 / +10.2 ps
   * - routed ECO
     -
     - 0 ends under 3 ps, nothing changed (112 s)
   * - hold cells
     - 1,388
     - 1,309 (``HB1xp67`` 873, ``HB2xp67`` 206, ``HB3xp67`` 118, ``HB4xp67`` 112)
   * - cells, utilization
     - 5,794 um2, 49.48%
     - 5,737.2 um2, 49.14%
   * - ``core_clk`` skew at SS
     - 31.5 ps
     - 29.9 ps

The placed design meets the +35 ps that the grade asks before detailed routing. Only the scan outputs got a port
buffer at the tree, as in release 1.0. ``python3 scripts/hold_ends.py`` counts the hold cells by the pins that they
delay: 1,057 delay register data, 182 logic and 70 scan inputs, against revision B's 1,202, 420 and 2,009. The
chains along the tree's leaves took most scan hops out of hold repair. SLVT is 2.4% of the cells (916).

Sign-off (``signoff run signoff/grimma_op_900.toml -j 8``, before the routed ECO) passed 27 checks. Setup at SS is
+65.1 ps in func, capture and BIST and +1,236.0 ps in shift; hold is +10.0 ps at FF, +17.6 ps at TT and +26.7 ps at SS
in every mode. Every project check passed on the layout (``make grade-checks``): the shift, BIST (at 1.111 ns) and
four-state reset simulations, 16 chains of 445 and 446 flops with one lockup latch, skew 29.9 ps at SS and 16.9 ps at
FF, the register-file lead 52.1 to 53.8 ps at SS and 25.7 to 36.6 ps at FF, ``scan_en`` reach 1,049.1 ps at SS.
Three checks failed:

.. code-block:: text

   FAIL  power   fail period/core_clk: the workload test=workload runs core_clk at 1.25 ns, and the mode func
                 signs it off at 1.111 ns; pass the bench that period in power.workload
   ERROR ir      error run: the workload's power is not known
   ERROR record  error run: runs/signoff.csv has no row for grimma_op_900

The configuration now runs the workload with ``+period_ns=1.111``. On the layout after the routed ECO,
``signoff run --only power,ir`` then gave 77.02 mW (register files 66.59 mW, internal 54.82, switching 4.00,
leakage 1.31, clock 2.52 mW) and:

.. code-block:: text

   FAIL  ir      fail drop/VDD: 2.4031 % (at most 2.4), 16.8 mV at u_node_sram_0.u_macro (14.116, 81.744)
                 pass drop/VSS: 2.3113 % (at most 2.4), 16.2 mV at u_node_sram_2.u_macro (151.924, 81.36)

The worst point is the west wait-list macro at the north-west corner, the farthest place from the VDD bumps. We
summed each grid layer's loss from the drop run's currents (``build/signoff/.../ir/VDD.current.csv``, a segment's
loss taken as its current squared times the layer's resistance over the strap's width): M8 35%, M9 24%, M6 19%, M4
(the macros' own pins) 9%, M5 6%, M7 6%, M1 and M2 1%. The mesh above M7 and the M6 straps, which reach the M7 risers
only every 10.8 um, carry most of it. Vias were not counted. The next run (speed-4) sets the grid from this.
