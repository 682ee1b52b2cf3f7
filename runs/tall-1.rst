tall-1: release 1.7's first floorplans and first routed layout
===============================================================

Release 1.7 is revision C laid out anew in the tall die of 103.68 x 165.888 um (``make tall-final``, settings
``flow/config_tall.mk`` over release 1.5's; specification, section *A tall derivative*). Synthesis of revision C at
1.25 ns with release 1.2's constraints gave 32,514 cells. The pins come from ``flow/pins_tall.tcl`` and were written to
``doc/pin_order_tall.csv`` (1,098 rows: north 322, south 169, west and east 288 each, 31 supply straps on top).

Insertion delay before the tree
-------------------------------

Release 1.5's tree gave the ``core_clk`` registers a mean arrival of 250.7 ps at SS and 131.2 ps at FF in sign-off
(run spares-3). Scaled by the path from the pin to the farthest leaf, 217.7 um against 186.6 um, the tall tree was
estimated at 292 ps at SS and 153 ps at FF before it was built. The first tree came in under that estimate: 275.1 ps
at SS on the tree stage's estimated wires, and 266.5 ps at SS and 142.1 ps at FF in sign-off on the routed layout, 15.8
and 10.9 ps more than release 1.6. The trunk grew by 31 um but its buffers are the large ones, so the extra delay was
about half of what the scaling gave.

The floorplan at placement
--------------------------

Placement takes under a minute, so each idea was judged at placement (setup at SS on estimated wires, ideal clocks,
after repair that aims 50 ps past the period). The macro block kept release 1.2's columns. Regions acted as fences in
global placement: cells outside a region's group may not stand in it, and the placer stops with GPL-0301 when the
rest does not fit outside. About 44% of the cells carry no unit's name after synthesis, so a fence round whole units
also keeps out the logic between them.

.. list-table::
   :header-rows: 1

   * - try
     - north band
     - regions during global placement
     - setup at SS
     - what it showed
   * - 1
     - 30.8 um
     - none
     - +86.8 ps
     - tracker in the centre column, snoop scheduler south of the block (y = 45.8 um), TAP north; the engine's
       sites between the grant queues 21.3 um from the nearest spare island
   * - 2
     - 30.8 um
     - tracker, snoop scheduler, ingress and register file fenced in the band; TAP and BIST in the south west
     - -136.1 ps
     - band at 65% density; the tracker-to-scheduler path ran through logic in the south west and back
   * - 3
     - 41.6 um
     - as try 2
     - -122.5 ps
     - the lock pipeline went south of the block (y = 34.5 um); ingress to pipeline failed
   * - 4
     - 41.6 um
     - as try 2, and the lock pipeline fenced in the centre column
     - -5.1 ps
     - only the synthesized logic between the units spreads
   * - a to e
     - 41.6 um
     - other groupings of the same units (scheduler alone, tracker alone, tracker in the centre)
     - -469 to -22 ps, one stopped (GPL-0301)
     - every fence round a whole unit costs setup
   * - n
     - 41.6 um
     - none
     - +90.5 ps
     - scheduler south (y = 61.5 um)
   * - s, t
     - 41.6 um
     - snoop output and spare registers alone under the snoop pins (s); TAP and BIST alone (t)
     - -33.9 ps (s), +114.4 ps (t)
     -
   * - st
     - 41.6 um
     - both
     - +94.9 ps
     - register file went south, beside the BIST
   * - str (kept)
     - 41.6 um
     - snoop output and spare registers under the snoop pins, register file under the AHB-Lite pins, TAP and BIST in
       the south west
     - +111.7 ps
     - every unit where the plan puts it except the tracker and the scheduler's queue

The grant queues were moved 30.24 um apart (``FLOORPLAN_ENGINE_GAP``) after try 1, so that the spare grid's middle
columns fall beside them; the spare reach outside the pass-through column is 17.03 um on the kept floorplan. The
kept floorplan holds the snoop scheduler's 98 output and spare registers under their pins, but not the tracker or the
scheduler's queue, which the review's row TL-04 puts in the north band. On the routed layout the 49 snoop outputs'
registers stand at most 18.7 um from their pins (``scripts/port_registers.py``), against 40.7 um in release 1.6; the
tracker's cells centre at y = 113.5 um and the scheduler's at y = 60.5 um.

The first tree and global route
-------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (flow's timing)
     - hold WNS
   * - placement, ideal clocks
     - +111.7 ps
     - -11.8 ps (not repaired yet)
   * - clock tree, before and after repair
     - +27.6 ps, +71.5 ps
     - -135.0 ps, +7.2 ps (532 hold buffers)
   * - global route
     - +68.4 ps
     - +7.7 ps
   * - routed, extracted, after the routed ECO (5 delay cells, no end under 8 ps)
     - +75.8 ps
     - +8.1 ps

Every crossbar port's setup slack at SS on the first tree (``make tall-port-slack``, estimated wires, report
``4_cts_crossbar_ports.rpt``): the 49 snoop outputs kept +211.4 ps (``xbar_snoop_data[44]``) to +373.1 ps, with
``xbar_snoop_valid`` at +305.6 ps; the three ready outputs ``xbar_req_ready``, ``xbar_rel_ready`` and
``xbar_birsp_ready`` kept +8,647 ps and more, which was not traced further. The worst of the 180 inputs was
``xbar_req_valid`` at +155.0 ps, then ``xbar_snoop_ready`` at +183.9 ps. The register-file branch
led by 50.7 to 53.6 ps at SS and 25.2 to 28.5 ps at FF on the tree stage's estimates.

Global route left 12 gcell edges one track over capacity after repair, at the lower end of the west lock-table column
and the centre column (y = 63 to 66 um) and one at the west grant queue's pin side (35.3, 16.5 um); the router
cleared them all (0 violations).

Sign-off of the first layout
----------------------------

``signoff run signoff/grimma_op_revc_tall.toml`` (folder ``build/signoff/tall_1``): SIGNOFF FAIL, 27 groups passed,
goals 14 of 14, faults 3 of 3.

.. code-block:: text

   FAIL  electrical   24 of 25 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[15]
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.5044 % (at most 2.4), 17.5 mV at u_queue_sram_0.u_macro (32.26, 18.24)
   ERROR record       runs/signoff.csv has no row for grimma_op_revc_tall

Setup at SS +91.7 ps in func, capture and bist, hold +6.6 ps at FF, power 68.90 mW, cells 5,812.0 um2. The project's
layout figures (``make tall-checks``) failed two items: the east wait-list macro's wclk led by 55.4 ps at SS against
55, and the clock edge reached 63.1 ps at the leaves of a tracker line's clock gate, whose one BUFx8 drove six leaf
buffers spread over 44 um. The shift, BIST, reset and revision simulations passed.

Causes and fixes, for the next run
----------------------------------

* ``scan_in[15]``: restitching the chains along the tree removes the old chains' input buffers, and hold repair
  buffered only the scan inputs whose paths were short. Each scan input now gets a buffer after the restitch
  (``SCAN_IN_BUFFERS``).
* Clock edges: tree buffers are sized up after the tree until their loads see at most 45 ps on estimated wires
  (``CLOCK_TREE_SLEW_AIM``), before the branch takes its lead from the registers' mean. 43 buffers were sized up; the
  routed worst edge came to 56.7 ps.
* Lead: the routed leads came out up to 3.4 ps over the estimates, so the branch aims at 48 ps with a ceiling of 50 ps
  at SS.
* Drop: the project's check at the eight bump phases, first run with the specification's 1.5 mW per register file,
  read 1.07% at phase 0 where sign-off read 2.50%, because sign-off adds that power to each register file's Liberty
  power and uses its own M8 and M9 resistance. With sign-off's setup the check reproduced phase 0 (3.137% at 1.25
  times the power, 2.51% at the workload's power) and found the worst phase at 14.72 um (3.597%, VSS at the west
  grant queue). The check now always uses sign-off's setup. The grid is set again in run tall-2.
