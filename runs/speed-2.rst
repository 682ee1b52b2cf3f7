speed-2: the grade's first layout
=================================

The first layout of the 900 MHz grade ran revision B's sources through release 1.0's flow with the settings that run
speed-1 justified at once: synthesis at 1.111 ns (32,823 cells, 7,413.2 um2 with the macros, against revision B's
32,461 and 7,383.6 um2 at 1.25 ns), release 1.2's die, macro and pin placement, the chains stitched again along the
clock tree's leaves once the tree is built, and hold repair with the kit's delay cells allowed and 5 ps in hand. The
kit's delay cells were let out of the bar on the ``xp`` cells for the whole flow (commit ``c8cedc0``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (flow's timing)
     - hold WNS
   * - placement, ideal clocks
     - +24.0 ps
     - -10.7 ps (not repaired yet)
   * - clock tree, after repair
     - +8.3 ps
     - +6.8 ps
   * - global route
     - +20.9 ps
     - +10.7 ps
   * - routed, extracted
     - +29.2 ps
     - +8.8 ps

The layout routed with no violation and filled 49.48% of the die (5,794 um2 of cells, ``make grade-checks``). It
failed three ways:

- The placed design had +24.0 ps against the +35 ps that the grade needs before detailed routing (SG-03). Setup
  repair aimed at 0 ps.
- Sign-off's structure check found 8 combinational loops and 8 nets with drivers that can fight, all on pass-through
  outputs (``fail loop: ... (port_buffer_6) and 3 more``, ``fail drivers: ... neighbor_wdata_out[10] ...``). Setup
  repair at placement had put an ``HB1xp67`` between a port's output buffer and the port (``rebuffer2537``), so the
  clock tree stage, which gives every output port a buffer of its own unless one already drives it, added
  ``port_buffer_6`` behind it. The net between them kept the port's name, and a reader of the DEF took it for the
  port.
- The ``core_clk`` registers' skew at SS was 31.5 ps against 30 ps.

The sign-off run was stopped after its timing checks, because the next run replaced the layout it was reading.

Fixes for the next run (speed-3): the delay cells stay barred until the clock tree, where hold repair starts
(``FLOW_REPAIR_DONT_USE``), a net behind a new port buffer that carries the port's name is renamed, and setup repair
aims 45 ps past the period from placement on.
