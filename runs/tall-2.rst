tall-2: release 1.7's grid, clock tree and scan inputs set from its first layouts
=================================================================================

Run tall-1's layout failed sign-off on the drop (VSS 2.50% at the west grant queue) and on one unbuffered scan input,
and the project's layout figures on the register-file lead (55.4 ps at SS) and one clock edge (63.1 ps). Each try
below is a whole layout from synthesis to GDS in a folder of its own (``build/tall_NAME``, about six minutes), judged
with the layout figures and the drop at the eight bump phases (``make tall-ir-phases``, at 1.25 times the workload's
power with sign-off's register-file power and M8/M9 resistance, limit 3%).

The grid
--------

At phase 14.72 um the west third of the die lies 40 um and more from every VSS bump, and the VSS map of run tall-1's
grid read 15 to 19 mV over the whole west strip with 21 mV at the west grant queue. The loss is in the mesh, so each
try adds metal where it runs. M8 and M9 straps are 2 um wide, the layers' widest, and need 1 um between them, so
their spacing can drop only from 1.24 to 1 um.

.. list-table::
   :header-rows: 1

   * - try
     - M7 riser pitch, M8 and M9 spacing, M6 width
     - worst phase (14.72 um, VSS)
     - what else it showed
   * - tall-1
     - 10.8, 1.24 and 1.24, 0.288 um
     - 3.597%
     - phase 0 3.137%, the figure sign-off read as 2.50% at the workload's power
   * - try4
     - 5.4, 1.08 and 1.24, 0.288 um (the 900 MHz grade's grid)
     - 3.018%
     - ``core_clk`` skew 37.3 ps, clock edge 63.6 ps at the tree root's input
   * - g1
     - 10.8, 1.0 and 1.0, 0.288 um
     - 3.479%
     - skew 46.6 ps
   * - g2
     - 7.2, 1.0 and 1.0, 0.288 um
     - 3.055%
     - edge 60.1 ps at the register-file branch root's input
   * - h1
     - 5.4, 1.0 and 1.0, 0.288 um
     - 2.966%
     -
   * - h2
     - 5.4, 1.0 and 1.0, 0.416 um
     - 2.867%
     -
   * - h3 (kept)
     - 3.6, 1.0 and 1.0, 0.288 um
     - 2.764%
     - routed clean; the risers take about a third of M7's tracks, and setup held at +85.4 ps

The clock tree
--------------

The skew of the ``core_clk`` registers ranged from 17.3 to 46.7 ps over these layouts, against 30 ps, with the tracker
lines' gated branches at both ends. Three causes showed and each got a fix:

* The chip's driver reaches the tree's root and the register-file branch's root over 83 um of wire from the north
  pin, and their inputs saw edges of 56 to 64 ps. A BUFx16f at the ``core_clk`` pin now drives that wire (in h1 to h3
  the worst edge fell to 50.9 to 54.0 ps). In h1 and in k1 the tree builder hung the result gate's clock gate straight
  on the ``fabric_clk`` port, which the layout figures fail, so that pin gets a BUFx8 as well.
* The tree builder's skew bound of 50 ps left 39.7 ps in h3; at 25 and at 15 ps it built the same tree with 30.1 ps,
  12 ps deeper (k1, k2), and at 35 ps the same as at 50. The tall tree uses 25 ps (``FLOW_CTS_SKEW``).
* In k1 the latest register was the lockup latch, whose leaf at the die's south-east corner gave its falling edge,
  which a low-transparent latch takes, 13 ps after the registers' mean. After the chains are stitched again the latch
  now moves to the leaf whose falling edge arrives nearest the mean (``LOCKUP_AT_MEAN``). The first try compared the
  falling edge with the mean without taking off the half period and chose a gated leaf 621 ps away; the kept version
  chose a leaf 0.0 ps from the mean on estimated wires.

The register-file branch aims at 48 ps with a ceiling of 50 ps at SS, since the routed leads came out up to 3.4 ps
over their estimates (try3: 54.3 ps at the east lock-table macro's wclk); on the kept layout they span 41.8 to
50.5 ps at SS and 23.5 to 28.0 ps at FF.

Scan inputs
-----------

Restitching the chains along the tree's leaves takes out the old chains' input buffers. Hold repair then buffered 15
of the 16 scan inputs; ``scan_in[15]`` reached its first flop in the register file directly, which sign-off's port
buffer check fails. Every scan input now gets a BUFx2 after the restitch (``SCAN_IN_BUFFERS``).

The kept layout
---------------

All of the above in ``build/tall`` (``make tall-final``, commit 6e852de): setup at SS +89.4 ps at placement and
+73.9 ps at global route, with 19 gcell edges one track over capacity, 15 of them at the lower lock-table macros' pin sides
(x = 28 to 30 um and 76 to 78 um, y = 55 to 71 um), three in the centre column and one in the north band, and none at
the grant queues (TL-05); routed and extracted, the flow's
setup +94.2 ps at SS and hold +9.0 ps, no delay cell needed by the routed ECO, 0 router violations, cells
5,872.6 um2. ``make tall-checks``: all pass.

.. code-block:: text

   PASS utilization: 49.93% of the 17199 um2 die (cells 5873 um2, macros 2715 um2)
   PASS SLVT share: 0.9% of 39140 cells (LVT 1955, RVT 36816, SLVT 369), limit 25%
   PASS chain lengths: 448 449 flops, spread 1, limit 5
   FIGURE core_clk registers ss: 6561 pins, insertion 282.1 to 309.5 ps, mean 298.5 ps, spread 27.4 ps
   PASS register file lead ss_max: most lead 50.5 ps at u_node_sram_3.u_macro/wclk, at most 55 ps
   FIGURE core_clk registers ff: 6561 pins, insertion 147.0 to 168.3 ps, mean 160.0 ps, spread 21.3 ps
   PASS register file lead ff_min: least lead 23.5 ps at u_table_sram_3.u_macro/rclk, at least 20 ps
   FIGURE clock slew: 48.6 ps at clkbuf_leaf_4__08052_/A, worst of 9290 tree pins at SS and FF, 0 over 60 ps
   LAYOUT FIGURES PASS

The cell area is 11.7 um2 under its 5,884.3 um2 ceiling; the entry and scan-input buffers, the larger tree buffers
and the deeper tree took about 60 um2 over run tall-1's layout.
