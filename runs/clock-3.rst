clock-3: sign-off of the clock-branch ECO
=========================================

Source: commit ``b4f2845`` with the configuration of ``0e601ca`` (frozen table and pending rows), the ECO's layout of
run clock-2 (DEF sha256 ``9fa9c670a7e3``). ``make signoff-run-clock-branch SIGNOFF_ARGS=--record`` in the project's
folder, -j 8, 21 min; it wrote the figures of ``grimma_op_revb_clock_branch`` into ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 10 changes
           note: clock_tree: frozen.except allows 36 changes
   PASS  slack        84 of 84 items passed
   PASS  goals        19 of 19 items passed
   PASS  faults       3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grimma_op_revb_clock_branch: 30 passed; not applicable: antenna, rebuilt, levels, record

A first run of the same commit without the later frozen table failed its frozen check and was stopped: the macros,
whose clock pins move onto the new leaves, count as clock-tree changes of their own, and the patterns for delay cells
and fill matched no change (none was needed, and fill is not compared). The table now names the macros.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - release 1.2 (run recovery-1)
     - release 1.4
   * - setup at SS, func, capture and bist; shift
     - at least +44 ps
     - +49.1 ps; +1,248.3 ps
     - +49.1 ps; +1,248.3 ps
   * - hold at FF, TT, SS (worst mode)
     - met
     - +1.6, +14.7, +24.2 ps
     - +2.3, +13.8, +24.2 ps
   * - cells removed, resized, moved, added
     - at most 14, 14, 14, 73
     - 
     - 0, 13, 10, 13
   * - nets rerouted
     - at most 188
     - 
     - 28
   * - cell area
     - at most 5,884.3 um2
     - 5,787.3 um2
     - 5,789.8 um2
   * - power of the workload (clock tree)
     - at most 69.34 mW
     - 68.84 mW
     - 68.90 mW (2.44 mW)
   * - static drop, VDD and VSS
     - 2.4%
     - 2.14%, 2.07%
     - 2.14%, 2.07%
   * - clock skew, port skew, clock slew at the register pins
     - 
     - 17.1, 10.6, 28.2 ps
     - 17.1, 10.6, 28.2 ps
   * - bench, coverage, mutants
     - 
     - 17 of 17; 99.05%, 99.40%; 100%, 100%
     - 17 of 17; 99.05%, 99.40%; 100%, 100%
   * - DRC, LVS, router violations
     - none
     - 0, pass, 0
     - 0, pass, 0

The planted faults: a leaf made a ``BUFx2`` fails the clock slew item, a leaf made the kit's slowest delay cell fails
the register-file lead, and chain 9 cut fails the shift check. The project's checks on the same layout
(``make signoff-checks-clock-branch``) pass with the two lead windows as listed misses; run clock-2 gives them.
