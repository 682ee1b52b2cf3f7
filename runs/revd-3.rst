revd-3: releases 1.8 and 1.9 signed off with the record
=======================================================

``signoff run signoff/grimma_op_revd.toml --record`` and ``signoff run signoff/grimma_op_revd_tall.toml --record`` on
run revd-2's kept layouts (commit ``88e3a7b``; DEF sha256 ``db9f4e5f06ce`` and ``7f847ae368d8``), side by side, the
tall one from a worktree of the project's folder so that each wrote its own ``runs/signoff.csv``, whose rows were then
joined. The bench then gained four checks for surviving mutants and its stuck-cell case moved out of sign-off's
bench (commits ``181eabf`` to ``04b231f``), so ``--only lock,design,bench,coverage,mutants --record`` ran again on
revision D's final bench for both configurations. The layouts and RTL did not change between the two.

.. code-block:: text

   SIGNOFF PASS grimma_op_revd: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS grimma_op_revd_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  frozen       4 of 4 items passed                      (release 1.8: ports, pins, pin order, outline of 1.2)
   PASS  goals        14 of 14 items passed                    (both)
   PASS  faults       3 of 3 items passed                      (both)
   PASS  bench        17 of 17 items passed                    (final bench, both)
   PASS  coverage     3 of 3 items passed                      99.742 % of 1162, 99.801 % of 503
   PASS  mutants      2 of 2 items passed                      30 of 30, 20 of 20 caught

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.8
     - release 1.9
     - release 1.6 (run revc-5)
     - release 1.7 (run tall-3)
   * - setup at SS, func, capture and bist; shift
     - +81.0 ps; +1,242.4 ps
     - +95.3 ps; +1,234.1 ps
     - +95.7 ps; +1,251.2 ps
     - +102.8 ps; +1,246.3 ps
   * - hold at FF, TT, SS
     - +8.6, +15.5, +25.4 ps
     - +11.4, +17.4, +32.0 ps
     - +7.4, +17.3, +22.0 ps
     - +8.8, +13.9, +26.2 ps
   * - cell area (goal at most 5,884.306 um2)
     - 5,822.5 um2
     - 5,884.27 um2
     - 5,792.4 um2
     - 5,872.6 um2
   * - power (goal at most 70.1 mW)
     - 69.25 mW
     - 69.34 mW
     - 69.10 mW
     - 69.15 mW
   * - static drop (2.4%)
     - 2.13%
     - 1.68%
     - 2.13%
     - 1.73%
   * - clock latency; sign-off's clock skew; port skew
     - 231.3 ps; 30.4 ps; 15.9 ps
     - 326.0 ps; 29.8 ps; 13.5 ps
     -
     -
   * - synthesized cells; placed cells
     - 32,272; 38,161
     - 32,272; 38,754
     - 32,451; 38,233
     - 32,514; 39,140

The project's checks (``make signoff-checks-revd`` and ``signoff-checks-revd-tall``) on the same layouts: scan shift,
BIST, four-state reset and revision simulations of both final netlists pass, both proofs against revision D's RTL
give EQUIVALENT, the pin order is as ``doc/pin_order.csv`` and ``doc/pin_order_tall.csv``, and the floorplan checks
pass. Release 1.9's drop at the eight bump phases is worst at phase 14.72 um, 2.745% on VSS at 1.25 times the power
against 3% (``u_queue_sram_0``), and its feed points are sign-off's. The layout figures pass but for the listed misses of run revd-2 (``core_clk`` skew at SS 32.1 and 33.5 ps,
release 1.9's clock slew 63.6 ps). The views check fails on the hold model of ``ahb_hrdata[31]`` (release 1.8, 2.6 ps)
and ``neighbor_wdata_out[287]`` (release 1.9, 5.3 ps), a listed miss (run revd-2). Release 1.8's LEF has the size
and the 1,069 pins of release 1.2's (``scripts/lef_pins.py`` against release 1.2's views, built on their own for this
run).

Release 1.9's cell area stands 0.04 um2 under its goal.
