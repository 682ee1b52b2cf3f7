place-1: first placement and the tracker depth
==============================================

The first synthesis of the full RTL, with 32 tracker entries, gave 27,627 cells (6,269 flops, 39 clock gates) and
3,926 um2 of cells beside 2,715 um2 of macros. The die was sized at 50% with each flop counted at its scan twin's
size: 158.98 by 99.36 um. Placed at SS with scan flops, 5% derates and uncertainty, and ideal clocks:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS / TNS
     - +129.4 ps / 0
   * - utilization
     - 51.1%
   * - scan
     - 6,004 flops swapped, 16 chains of 375 to 376, one lockup latch

The worst path ran from the snoop queue's read pointer through a 48-bit parity tree, 25 cells of gate delay.

Two things were decided here. Stacking the grant-queue macros under the lock-table columns would have forced the core
to about 108 um of height and about 37% utilization, so they sit at the south centre either side of the grant engine.
The floorplan step had deleted the BIST-select keep buffer and used barred small cells, which broke the mode
constraints, so the keep buffers are now don't-touch and the don't-use list is applied before the floorplan.

A second synthesis with 48 tracker entries gave 31,691 cells. Both counts lie below the planned 48,000, so
``TRACKER_DEPTH`` was set to 48, the legal depth nearest it. Nothing was added to reach the planned count.
