route-1: first full pass to GDS
===============================

The layout of the 22:52 RTL went through the clock trees, repair at both corners, routing and the GDS merge.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS
     - FF hold
   * - clock tree and repair (placement RC)
     - +31.8 ps
     - +15.0 ps
   * - global route and repair
     - +17.1 ps
     - +15.0 ps
   * - routed and extracted
     - +30.1 ps
     - +5.9 ps

The first detailed route left 1,424 violations, all at the east register files' pin columns. An M5 track ran through
each M4 pin column, so every pin there was reached by a via onto one track. The flow now blocks M5 over such columns
for routing and removes the blockage before the DEF is written, and the route came out with 0 violations. Repair
added 5,734 buffers, 3,285 of them hold buffers at the tree, mostly for the macros' 50 ps input hold.

Sign-off run 1 on this layout passed placement, grid, routing, DRC, LVS, macros, parasitics, slack (setup +47 ps at
SS, hold +8.5 ps at FF in every mode) and clocks. It failed electrical on five ``scan_out`` ports without a buffer,
because stitching handed them the last flop's net, which also feeds logic; the tree hook now buffers every output
port. The bench did not build, because the bench and RTL were being edited during the run.
