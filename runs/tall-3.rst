tall-3: release 1.7's sign-off with the record
==============================================

``signoff run signoff/grimma_op_revc_tall.toml --record`` on run tall-2's layout (commit e665851, DEF sha256
``9b665d2b5e86``), folder ``build/signoff/tall_record``: SIGNOFF PASS, 29 groups passed, goals 14 of 14, faults 3 of 3
(a pin moved to another edge, a spare island taken out, chain 9 cut), and 16 figures written to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 21 points of power.sources; VSS at the 27 points of power.sources
   PASS  drc          3 of 3 items passed
   PASS  goals        14 of 14 items passed
   PASS  faults       3 of 3 items passed
   SIGNOFF PASS grimma_op_revc_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7 (this run)
     - release 1.6 (run revc-5)
   * - setup at SS, func, capture and bist; shift
     - +102.8 ps; +1,246.3 ps
     - +95.7 ps; +1,251.2 ps
   * - hold at FF, TT, SS
     - +8.8, +13.9, +26.2 ps
     - +7.4, +17.3, +22.0 ps
   * - ``core_clk`` mean arrival at SS, FF
     - 288.2, 161.2 ps
     - 250.7, 131.2 ps
   * - clock skew, port skew, slew at the register pins
     - 27.2, 14.8, 21.5 ps
     - 23.3, 11.4, 23.4 ps
   * - power at the workload (clock tree)
     - 69.15 mW (3.06 mW)
     - 69.10 mW
   * - static drop at the block's own feed points (phase 0)
     - 1.73% (12.1 mV)
     - 2.13%
   * - cell area, utilization of the core
     - 5,872.6 um2, 54.3%
     - 5,792.4 um2, 53.7%
   * - cells synthesized, placed
     - 32,514, 39,140
     - 32,451, 38,233

The project's checks on the same layout (run tall-2): ``make tall-checks``, ``tall-equivalence`` (proved),
``tall-check-floorplan-final``, ``check-pin-order`` against ``doc/pin_order_tall.csv``, ``tall-views`` (VIEWS PASS,
LEF 103.68 by 165.888 um) and ``tall-ir-phases`` (worst phase 14.72 um, VSS 2.774% at 1.25 times the power against
3%) all pass. Antenna is not applicable because the kit's LEF has no antenna rules.
