speed-4: the grid from the drop map, and the clock tree
=======================================================

Run speed-3 left the grade 0.003% over the drop limit on VDD and showed where the grid loses: 59% in the M8 and M9
mesh and 19% in the M6 straps, which reach an M7 riser only every 10.8 um. The M9 straps carry the bumps' feed points,
so they stay. The risers went to a 5.4 um pitch, which halves each M6 run to a riser, and the M8 straps to 1.08 um
spacing (6.16 um pitch), which widens the M8 mesh by 5% (``PDN_RISER_PITCH``, ``PDN_M8_SPACING`` in
``flow/config_900.mk``). ``signoff run --only power,ir`` on the routed result:

.. list-table::
   :header-rows: 1

   * - figure
     - speed-3
     - speed-4
   * - VDD drop (limit 2.4%)
     - 2.4031% (16.8 mV at ``u_node_sram_0``)
     - 2.01% (14.1 mV, same place)
   * - VSS drop
     - 2.3113% (16.2 mV at ``u_node_sram_2``)
     - 1.9791% (13.9 mV, same place)
   * - workload power
     - 77.02 mW
     - 76.99 mW

The same run failed the layout figures in a way the earlier runs had not shown: a chain passed from ``fabric_clk`` to
a flop whose clock the check could not trace. The tree builder had built two tree buffers of the kit's delay cells
(``clkbuf_3_0__f_fabric_clk`` as ``HB1xp67``, ``clkbuf_leaf_75_core_clk`` as ``HB2xp67``), because the grade frees them
from the clock tree stage on, and the check follows only buffers, inverters and clock gates. A try with repair's last
changes to the tree switched off left both in place, so the cause was the tree builder. The delay cells are now barred
while the tree is built and freed again for hold repair (``HOLD_ONLY_CELLS``).

That run then read 30.7 ps of ``core_clk`` register skew at SS against 30 ps. The builder keeps room for skew on
purpose up to its 50 ps bound (``CTS-0911 ... 47 ps are kept back ... skew on purpose``), where release 1.0's tree
found nothing to gain from it. Three changes were tried, one run each:

.. list-table::
   :header-rows: 1

   * - try
     - tree at build
     - ``core_clk`` skew, SS / FF
     - register-file lead at FF
     - result
   * - release 1.0's tree (bound 50 ps)
     - 223.4 to 243.2 ps, 19.8 ps
     - 30.7 / 16.1 ps
     - 22.4 to 36.0 ps
     - skew over
   * - bound of 25 ps on all skew
     - 256.9 to 266.7 ps, 9.8 ps
     - 30.2 / 18.5 ps
     - 27.5 to 40.3 ps
     - skew and lead over
   * - bound of 50 ps, skew on purpose at most 10 ps, lockup latches kept
     - 223.4 to 243.2 ps, 19.8 ps
     - 29.9 / 14.1 ps
     - 23.4 to 35.6 ps
     - pass

The 25 ps bound made the tree 30 ps later, and its latest pin at SS was the chains' lockup latch, which the stitching
along the leaves had made again after the tree, so no tree balanced it. The third try keeps the latches that the
first stitching made, where the tree balanced them, and uses them again. Its tree came out as the first try's to the
digit, so the 10 ps limit on skew on purpose changed nothing (below the builder's top effort it applies only where
area falls), and it was dropped. The latch is no longer the latest pin. The spread at SS now runs from the
pass-through flops at the west edge (226.6 ps) to the tracker's tag flops (256.5 ps), 29.9 ps, within the target by
0.1 ps. That margin is thin, and it is listed in the README.
