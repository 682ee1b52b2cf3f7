Integration notes
=================

The chip places ``grimma_op`` eight times as a hardened macro, one slice per line-address interleave. Each slice sits
between the host crossbar on its north edge and its memory controller on its south edge, and passes a neighbour's
288-bit write-data bus from its west edge to its east edge. These notes give what the chip team needs to place,
power, clock, time and test the slices. The ports, registers and field maps are in the interface document
(*Grimma-OP interface*), and each figure below names the run that measured it (see the runs table).

Four revisions of the block exist in ten releases, and the *Releases* document names each release with its commit
and runs. Release 1.0 is signed off on runs signoff-5 and signoff-6. Revision B (release 1.1, run signoff-7) is a
functional ECO on release 1.0's layout. Release 1.2 is revision B after area and power recovery (runs recovery-1 and
signoff-8), a physical ECO on release 1.1's layout. Release 1.3 is revision B at 900 MHz, a layout of its own in
release 1.2's die and pins (runs speed-1 to speed-7). Release 1.4 is release 1.2 with its register-file clock branch
rebuilt, a physical ECO on release 1.2's layout (runs clock-1 to clock-3). Release 1.5 is revision B laid out anew with
spare cells in release 1.2's die and pins (runs spares-1 to spares-3). Release 1.6 is revision C made in metal on
release 1.5's layout (runs revc-1 to revc-5). Release 1.7 is revision C laid out anew in a tall outline of 103.68 by
165.888 um, for chips that place the slices side by side (runs tall-1 to tall-3). Releases 1.8 and 1.9 are revision
D, which mends five faults of revision C, laid out anew in the wide and the tall outline (runs revd-1 to revd-3): they
are the 800 MHz releases to take. Each has its own sign-off configuration; releases 1.3 to 1.9 have their own limits.
The figures below are release 1.0's unless they say otherwise.

Revision B
----------

For the chip, revision B differs from release 1.0 in three things:

* The TAP's IDCODE reads 32'h2475_2001 (version 2) in place of 32'h1475_2001, so the test program can tell the
  revisions apart. The AHB ``ID`` register is unchanged.
* The event counters restart after a fabric reset at any ratio of the two clock periods. Release 1.0 needed the
  ``core_clk`` period below twice the ``fabric_clk`` period. The ``fabric_clk`` period must stay below 14 ``core_clk``
  periods in both revisions. At power-up ``fabric_rst_n`` must stay low until 5 ``core_clk`` plus 4 ``fabric_clk``
  cycles after ``core_rst_n`` falls (interface document, section *Fabric reset*).
* Its views come from its own layout, in ``build/revb/views`` (``make signoff`` builds both sets). The ports, pins,
  pin order, outline, macro places, power grid and clock tree are those of release 1.0, so the pin order file serves
  both, and the two LEF abstracts are the same up to their obstructions (the part before ``OBS`` is byte for byte
  equal in run signoff-7); the obstructions follow each layout's wires, so each revision's LEF goes with its GDS. The
  Liberty models, netlists, SPEF and GDS differ where the ECO touched the layout.

Revision B's ECO (run eco-1) added 44 cells and removed 12, all inside the register file and the TAP, moved no cell of
release 1.0 and rerouted 107 nets. Sign-off of both revisions in run signoff-7 gives the same figures to the reported
digits for the worst hold in every mode and corner (+12.6 ps at FF, +29.7 ps at SS), the worst setup at SS
(+49.2 ps; +1,248.4 ps in shift), the clock skew (17.0 ps), port skew (10.6 ps), clock slew (28.1 ps), the workload's
power (69.1 mW, split as below) and the static IR drop (2.15% on VDD). The worst setup at FF moved from +316.1 to
+315.5 ps. The port timing of revision B's views (``build/revb/views/port_timing.txt``) differs from release 1.0's in
17 of the 54 sampled rows, by at most 2.2 ps, all on the AHB, TAP, crossbar and one scan port: ``ahb_hreadyout`` and
``ahb_hrdata[31]`` leave up to 2.2 ps later, and ``ahb_hwdata[0]`` needs up to 1.7 ps less hold. The figures below are
release 1.0's and hold for revision B within those differences; run eco-1 lists both sets side by side.

Release 1.2
-----------

Release 1.2 has revision B's function, ports, IDCODE, pins, pin order, outline, macro places, power grid and clock
tree. Its ECO (run recovery-1) took 2,320 hold buffers out, gave 738 others the kit's delay cells (40 of them moved
where they grew), added 14 delay cells and rerouted 5,235 nets. For the chip:

* Its views are in ``build/recovery/views`` (``make signoff`` builds all three sets). The LEF abstract has release
  1.1's size and its 1,069 pins unchanged (``scripts/lef_pins.py`` in ``make signoff``); its obstructions follow the
  new wires, so the LEF goes with its own GDS.
* The Liberty models' outputs move by at most 0.3 ps. At inputs whose hold buffers went, the model's hold time grows
  and its setup time falls by about as much: ``scan_in[0]`` needs 41.2 ps of hold at SS (was -39.6 ps) and 41.9 ps at
  FF (was -6.8 ps), ``xbar_snoop_ready`` 130.6 ps at SS (+34.8), ``neighbor_wdata_in`` up to +30.1 ps, ``ahb_hwdata``
  up to +24.6 ps, ``ahb_hsel`` +13.0 ps; each still lies within the block's budget, 0 ps of hold from the registers'
  mean clock arrival (127 ps at FF, 238 ps at SS), which sign-off checks. The port timing file of the views
  (``port_timing.txt``) lists 44 of its 95 rows changed against release 1.1's; the rest are equal.
* Worst setup at SS +49.1 ps in every functional mode (release 1.1: +49.2), worst hold at FF +1.6 ps (release 1.1:
  +12.6), at TT +14.7 ps, at SS +24.2 ps. Clock skew 17.1 ps, port skew 10.6 ps, clock slew 28.2 ps, latency as
  before.
* The workload's power is 68.84 mW (release 1.1: 69.10): the combinational part falls from 2.57 to 2.32 mW, the rest
  is unchanged. The static drop is 2.14% on VDD and 2.07% on VSS (release 1.1: 2.15% and 2.07%).

Releases 1.8 and 1.9, revision D
--------------------------------

Revision D has revision C's ports, registers, IDCODE (32'h3475_2001) and ``ID`` (32'h4752_0003), so software cannot
tell it from revision C. What the chip sees change (interface document, sections *Fabric reset*, *Core reset*, *TAP
reset*, *Request* and *Macros and BIST*):

* ``CONFIG`` keeps the slice id through a fabric reset alone, so traffic may run through one. Revision C reset it,
  and the slice then dropped requests and releases as slice errors and sent wait-list grants with slice bits 0.
* A request to a set with a replay waiting follows the replay into the replay queue instead of holding the request
  port, so ``REPLAYS`` counts it. The crossbar and the hosts must keep to the progress condition (section *Timing at
  the ports*).
* After a core reset ``BIST_FAIL``, ``BIST_ADDR``, ``STATUS.bist_pass`` and ``BIST_STATUS`` keep the last finished
  run's results, a start whose source is reset before the core decides it does not run, and the ready outputs stay
  low for the whole run (908 ``core_clk`` cycles on an idle slice).
* ``GRANTS`` and ``SNOOPS`` count a transfer at edge *k*\ +2 of a core reset.

Release 1.8 takes release 1.6's place: release 1.2's die, pins, pin order and outline (sign-off's frozen check
against release 1.2's layout passes), with 24 spare islands as in release 1.5. Release 1.9 takes release 1.7's: the
tall die, its pins as ``doc/pin_order_tall.csv``, its grid, its feed points and its bump phases. Both are laid out
anew, so each LEF, Liberty model, netlist, SPEF and GDS comes from its own layout and the LEF goes with its own GDS.
Their views are in ``build/revd_wide/views`` and ``build/revd_tall/views``. Sign-off figures (run revd-3):

.. list-table::
   :header-rows: 1

   * - item
     - release 1.8 (wide)
     - release 1.9 (tall)
   * - worst setup at SS, functional modes; shift
     - +81.0 ps; +1,242.4 ps
     - +95.3 ps; +1,234.1 ps
   * - worst hold at FF, TT, SS
     - +8.6, +15.5, +25.4 ps
     - +11.4, +17.4, +32.0 ps
   * - clock latency, skew at sign-off, port skew
     - 231.3 ps, 30.4 ps, 15.9 ps
     - 326.0 ps, 29.8 ps, 13.5 ps
   * - workload power; static drop
     - 69.25 mW; 2.13%
     - 69.34 mW; 1.68%
   * - cell area, spares included
     - 5,822.5 um2
     - 5,884.3 um2

The project's own checks list three misses (signoff/pending and the *Releases* document): the ``core_clk`` registers
spread over 32.1 ps (release 1.8) and 33.5 ps (release 1.9) at SS against the specification's 30 ps, release 1.9's
clock edge of 63.6 ps at two pins of a gated tracker line's subtree against 60 ps, and in both hand-off views the hold
model of a few outputs (``ahb_hrdata[31]`` in release 1.8, 2.6 ps; ``neighbor_wdata_out[287]`` and ``[0]`` in
release 1.9, 5.3 and 2.1 ps) reads later than the routed block's earliest arrival, beyond the views check's 2 ps. A
chip that times hold at those outputs from the models should keep 6 ps of margin there.

Release 1.7, the tall outline
-----------------------------

Release 1.7 is revision C laid out anew for a chip that places the eight slices side by side between its crossbar and
its memory controllers, in about 830 um of edge. Its die is release 1.2's turned a quarter, 103.68 um east-west by
165.888 um north-south, and every interface keeps its edge. The function, the IDCODE (32'h3475_2001) and the AHB
``ID`` register (32'h4752_0003) are release 1.6's, so software cannot tell the two apart. Release 1.9 keeps release
1.7's die, pins, grid and bump phases, and what this section gives of them holds for it. Everything inside release
1.7 is new, so its LEF, Liberty models, netlists, SPEF and GDS
all come from its own layout, and the LEF goes with its own GDS.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die, the LEF's SIZE
     - 103.68 x 165.888 um (17,199 um2), a 1.6:1 rectangle with the long side north-south, origin at the lower left
   * - core (standard-cell rows)
     - 99.36 x 161.568 um from (2.16, 2.16) um, so the cells keep 2.16 um from every die edge
   * - orientation
     - R0 only
   * - pins
     - 1,067 signal pins and the VDD and VSS straps

Slices side by side abut at 103.68 um, which is 2,160 steps of the 0.048 um track grid, so slices abutted from an
origin on a multiple of 0.048 um keep every pin on the chip's tracks, as for release 1.6.

Pins
~~~~

The pins keep release 1.6's names, pin shapes (0.024 um wide, reaching 0.192 um into the die) and layers by edge,
M5 on the north and south edges and M4 on the west and east edges. Their places are new. The tall outline has a pin
order file of its own, ``doc/pin_order_tall.csv``, written by ``make pin-order`` from release 1.7's routed layout,
and the floorplan check fails when the placed pins leave it. The file gives every pin's centre. The table below gives
the rule that placed them, with the places rounded to 0.1 um, counted from the west end of the north and south edges
and from the south end of the west and east edges.

.. list-table::
   :header-rows: 1

   * - edge
     - pins in order
     - count
     - step (um)
     - place (um)
   * - north
     - ``xbar_req_*``, ``xbar_rel_*``, ``core_clk``, ``core_rst_n``, ``xbar_birsp_*``, ``xbar_snoop_*``
     - 234
     - 0.192
     - 23.4 to 68.2, ``core_clk`` on the die's centre line (51.84)
   * - north
     - ``ahb_*``, with ``fabric_clk`` and ``fabric_rst_n`` after the first 43
     - 88
     - 0.192
     - 69.4 to 86.1
   * - south
     - ``tap_*``, ``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``
     - 39
     - 0.576
     - 6.2 to 28.1
   * - south
     - ``mc_grant_data[0]`` to ``[127]``, ``mc_grant_ready``, ``mc_grant_valid``
     - 130
     - 0.288
     - 33.1 to 70.3, centred on the die's centre line
   * - west
     - ``neighbor_wdata_in[0]`` to ``[287]``
     - 288
     - 0.576
     - bit *i* on the M4 track nearest 0.288 + 0.576 *i*
   * - east
     - ``neighbor_wdata_out[0]`` to ``[287]``
     - 288
     - 0.576
     - bit *i* at the height of input bit *i*

Within a bus the bits run in index order along the edge. Bit *i* of the pass-through bus leaves one slice and enters
the next at the same height, so between abutted slices it runs straight across the join on M4. The bus now crosses
103.68 um of each slice instead of 165.888 um.

Supply pins and bumps
~~~~~~~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are the block's M9 straps, which the LEF offers whole as its supply pins. They run north-south,
2.0 um wide at 6.0 um pitch for each net, over the core. A bump feeds whichever straps its pad lands on, so the chip
need not line its bumps up with the straps. The grid below them has the layers described under *Power*.

The chip keeps its 50 um array with VDD and VSS in a checkerboard and 16 um pads. Because 50 um does not divide
103.68 um, each slice of a row sees the array 3.68 um further east than its east neighbour does, so the eight slices
see it at eight phases.

.. list-table:: Bump phases of eight abutted slices, counted westward from the eastmost
   :header-rows: 1

   * - slice
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - phase (um)
     - 0
     - 3.68
     - 7.36
     - 11.04
     - 14.72
     - 18.40
     - 22.08
     - 25.76

Sign-off judges the drop with the feed points at the block's own pins. The project's IR check judges it again at the
workload's power, with the feed points under the bumps at each of the eight phases, against the specification's 2.4%.
A row with a gap between slices, or with more than eight
slices, puts some slice at another phase, which needs its own analysis.

Liberty against release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7's models are written as release 1.6's, one mode and corner to a session, from release 1.2's constraints
on release 1.7's routed layout (``make tall-views``, VIEWS PASS, ``build/tall/views``). The port budgets are the same,
but every path behind a port is new, so all 54 rows of ``port_timing.txt`` change. The ``core_clk`` registers' mean
arrival at SS, from which the budgets count, is 298.5 ps against release 1.6's 250.7 ps (run tall-2, flow's
extraction), because the trunk from the pin to the tree's root is 31 um longer and starts at a buffer at the pin.
The chip's registers that talk to a slice must be clocked one mean arrival after the slice's clock pin (section
*Timing at the ports*), which is therefore later than for release 1.6.

Most rows move with that later arrival. The largest moves at SS, on the model:

.. list-table::
   :header-rows: 1

   * - port
     - check
     - release 1.6 (ps)
     - release 1.7 (ps)
   * - ``neighbor_wdata_out[0]``
     - earliest, latest
     - 369.3, 435.2
     - 573.9, 603.3
   * - ``mc_grant_valid``
     - earliest, latest
     - 485.4, 517.9
     - 611.8, 666.3
   * - ``scan_in[0]``
     - setup, hold
     - 76.9, 47.5
     - 258.1, -116.3
   * - ``neighbor_wdata_in[287]``
     - setup
     - 6.7
     - -66.5
   * - ``mc_grant_ready``
     - setup
     - 418.7
     - 339.2

Every output still arrives inside its budget counted from the mean arrival, and sign-off's port timing passes at
every corner (run tall-3).

Power against release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 has release 1.6's function, workload, corner and register-file power (1.5 mW each on top of their Liberty
power in sign-off). It draws 69.15 mW at the workload, 3.06 mW of it in the clock tree, against release 1.6's 69.10 mW
(run tall-3). Its grid has release 1.5's layers with its straps set from release 1.7's own drop maps: M7 risers every
3.6 um and M8 and M9 straps 1 um apart (runs tall-1 and tall-2), so the M9 straps stand every 6.0 um for each net,
not every 6.48 um as in release 1.6, and the LEF's supply pins follow them.

.. list-table::
   :header-rows: 1

   * - drop
     - release 1.7
     - release 1.6
   * - sign-off, feed points at the block's own pins (phase 0), workload's power
     - 1.73% (12.1 mV, run tall-3)
     - 2.13% VDD, 2.08% VSS (run revc-5)
   * - project's check, worst of the eight phases, 1.25 times the power
     - 2.77% VSS at phase 14.72 um (run tall-2), limit 3%
     - not judged

The chip should plan with the project's worst phase, which leaves 0.23% of the 3% at 1.25 times the power for the
chip's own grid, against about 0.3% that release 1.6 leaves at its one phase.

Release 1.6, revision C
-----------------------

Release 1.6 is revision C made in metal on release 1.5's routed database (runs revc-4 and revc-5). Revision C adds
``STATUS.error_seen`` (bit 5), which is set whenever ``PROTOCOL_ERRORS`` or ``PARITY_ERRORS`` counts an error and is
cleared by writing one to it, so that a management controller polls one word per slice. Its IDCODE reads
32'h3475_2001 (version 3) and its AHB ``ID`` register 32'h4752_0003. Every cell, the fill and the clock tree stay
where release 1.5 put them, and only wiring on M2 to M5 changes, so the chip needs new masks for V1, M2, V2, M3, V3,
M4, V4 and M5 alone (``make revc-metal-masks``). For the chip:

* Its views are in ``build/revc_metal/views``, from release 1.2's constraints. Ports, pins, pin order and outline are
  release 1.5's, and the LEF abstract has release 1.2's size and 1,069 pins. Its obstructions on M2 to M5 differ from
  release 1.5's where the new wires run, so the LEF goes with release 1.6's own GDS.
* The Liberty models change on the AHB-Lite read data and on ``ahb_hwdata[5]``, which revision C reads. At SS, 24
  pins move by more than 1 ps in some table entry: 23 ``ahb_hrdata`` bits and ``ahb_hwdata[5]``, most of all
  ``ahb_hrdata[5]`` (up to 92 ps at the largest load and slew, through the spare AO22 that now drives it) and
  ``ahb_hrdata[1]`` (up to 67 ps). Every other pin moves by under 0.5 ps. In ``port_timing.txt`` 9 of its 95 lines
  change, the largest by 4.9 ps (``ahb_hrdata[31]``, latest at SS). Every port budget of the specification is met,
  as sign-off's timing checks show.
* Worst setup at SS +95.7 ps in every functional mode and +1,251.2 ps in shift; worst hold +7.4 ps at FF, +17.3 ps
  at TT and +22.0 ps at SS. Skew, slew, the register files' lead and the chains are release 1.5's. The workload's
  power is 69.10 mW and the static drop 2.13% on VDD and 2.08% on VSS, as before.
* The spare flop that holds ``error_seen`` keeps its place in its chain, and the ECO stops if any chain's order
  changes, so a test program takes release 1.5's chain lengths and order. 21 of the 553 spares are used.

Software tells the revisions apart by ``ID``. From revision C on, ``ID[15:0]`` equals the IDCODE's version field
(``IDCODE[31:28]``). Revision B (releases 1.1 to 1.5) and release 1.0 read ``ID`` as 32'h4752_0001 and ``STATUS``
bit 5 as 0, so firmware must not rely on ``STATUS`` bit 5 unless ``ID[15:0]`` is at least 3, and on an older part
reads the two counters instead (interface document, section *Error summary*).

Release 1.5
-----------

Release 1.5 has revision B's function, ports, IDCODE (32'h2475_2001), pins, pin order and outline, laid out anew at
800 MHz with 24 islands of spare cells (run spares-3). It takes release 1.4's place in the chip: the frozen check of
its configuration finds no change of ports, pins, pin order or outline against release 1.2's layout, and its LEF
abstract has release 1.2's size and 1,069 pins (``scripts/lef_pins.py``). Everything inside is new, the obstructions
included, so the LEF goes with its own GDS. For the chip:

* Its views are in ``build/spares/views`` (``make signoff`` builds all six sets), from release 1.2's constraints.
* The Liberty models change: all 54 sampled rows of ``port_timing.txt`` differ from release 1.4's, by -76.8 to
  +67.0 ps at SS. The registers' mean arrival, which the port budgets count from, is 261.0 ps at SS and 130.1 ps at
  FF (release 1.4: 247.5 and 126.6 ps), and the paths behind each port are new. Every port budget of the
  specification is met, as sign-off's timing checks show. The largest moves are on the crossbar (``xbar_snoop_ready``
  needs 76.8 ps less setup at SS) and on the scan outputs, which leave up to 67.0 ps later in shift.
* Worst setup at SS +95.6 ps in every functional mode (release 1.4: +49.1 ps) and +1,251.2 ps in shift; worst hold
  +6.6 ps at FF (+2.3 ps), +16.9 ps at TT, +22.0 ps at SS. Clock skew 23.3 ps, port skew 11.4 ps, clock slew at the
  register pins 23.4 ps; every pin of the clock trees within 60 ps (57.1 ps at worst).
* The register files lead the registers' mean by 48.0 to 51.6 ps at SS and 20.6 to 24.6 ps at FF.
* The workload's power is 69.10 mW (release 1.4: 68.90 mW), 2.71 mW of it in the clock tree (2.44 mW). The static
  drop is 2.13% on VDD and 2.08% on VSS.
* The 46 scan spares make each chain three flops longer: 448 and 449 flops in place of 445 and 446, so a test
  program must take the chain lengths of ``build/spares/flow/reports/asap7/grimma_op/base/4_scan_chains.rpt``. The
  spare flops shift like any other and hold 0 in functional operation. The TAP's two spare flops are off the chains.

Release 1.4
-----------

Release 1.4 is release 1.2 with its register-file clock branch rebuilt for its edges (runs clock-1 to clock-3). It
has release 1.2's function, ports, IDCODE, pins, pin order, outline, macro places, power grid and ``core_clk``,
``fabric_clk`` and TCK trees, and the frozen check of its configuration finds no other change against release 1.2's
layout. The ECO added 13 cells, moved and resized the branch's own 13 and rerouted 28 nets. For the chip:

* Its views are in ``build/clock_branch/views`` (``make signoff`` builds all five sets). The LEF abstract has release
  1.2's size and 1,069 pins (``scripts/lef_pins.py``); its obstructions follow the new wires, so the LEF goes with its
  own GDS.
* The Liberty models barely move: 25 of the 90 rows of ``port_timing.txt`` differ from release 1.2's, each by at most
  0.1 ps, because the registers' mean arrival, which the port budgets count from, is release 1.2's (247.5 ps at SS,
  126.6 ps at FF in the layout figures).
* Worst setup at SS +49.1 ps in every functional mode and +1,248.3 ps in shift, as release 1.2; worst hold +2.3 ps
  at FF (release 1.2: +1.6 ps), +13.8 ps at TT, +24.2 ps at SS. Clock skew 17.1 ps, port skew 10.6 ps, clock slew at
  the register pins 28.2 ps, latency as before.
* Every pin of the clock trees keeps its slew within 60 ps (55.3 ps at worst), where release 1.2 reached 108.0 ps at
  its register-file branch. The register files lead the registers' mean by 44.3 to 58.4 ps at SS and 18.9 to 30.9 ps
  at FF; the windows around release 1.2's own leads that release 1.4 misses are on the pending list.
* The workload's power is 68.90 mW (release 1.2: 68.84 mW), 2.44 mW of it in the clock tree (release 1.2:
  2.39 mW). The static drop is 2.14% on VDD and 2.07% on VSS, as release 1.2's.

Release 1.3, the 900 MHz grade
------------------------------

Release 1.3 has revision B's function, ports, IDCODE, pins, pin order and outline, laid out anew for a ``core_clk`` of
900 MHz (run speed-7). It drops into the place of release 1.2: the frozen check of its configuration finds no change
of ports, pins, pin order or outline against release 1.2's layout, and its LEF abstract has release 1.2's size and
1,069 pins (``scripts/lef_pins.py``). Everything inside is new, the obstructions included, so the LEF goes with its
own GDS. For the chip:

* ``core_clk`` runs at 1.111 ns in the functional, capture and BIST modes. ``fabric_clk``, ``tap_tck`` and the shift
  clocks keep their periods, and the port delays keep their nanoseconds, so the block's own share of each core port
  path shrinks by 135 ps (specification, section *Speed grade at 900 MHz*).
* Its views are in ``build/grade_900/views`` (``make signoff`` builds all four sets), with Liberty models of the
  func, shift and capture modes at SS and FF, each written in a session of its own corner. Against release 1.2's, all
  54 sampled rows of ``port_timing.txt`` change (run speed-7). In func at SS the crossbar inputs need at most 83.4 ps
  of setup (release 1.2: 247.9 ps) and the outputs leave at most 479.6 ps after the clock (517.1 ps); the memory
  controller's ``mc_grant_ready`` needs 289.2 ps (442.2 ps) and ``mc_grant_valid`` leaves at 514.8 ps (491.0 ps); the
  pass-through inputs need -23.8 ps (-42.3 ps) and the outputs leave at 422.7 ps (418.4 ps). In shift ``scan_in[0]``
  needs 185.0 ps of setup and -36.2 ps of hold at SS (57.0 and 41.2 ps in release 1.2), and ``scan_out[0]`` leaves up
  to 437.6 ps after the clock (374.7 ps). The ``core_clk`` tree is about 15 ps later at SS than in the grade's first
  layout, and the model's arcs count from the port, so they carry it.
* Worst setup at SS +83.3 ps in every functional mode at 1.111 ns, +1,235.4 ps in shift; worst hold +5.2 ps at FF,
  +12.7 ps at TT, +21.5 ps at SS. Clock skew 23.2 ps, port skew 9.7 ps, clock slew at the register pins 22.1 ps,
  mean latency 247.3 ps (run speed-7).
* The workload's power at 900 MHz is 77.69 mW, with the specification's 1.69 mW on each register file
  (66.59 mW for the ten with their Liberty power), 3.17 mW in the clock tree and 1.31 mW of leakage. The static drop is
  2.02% on VDD and 1.98% on VSS at the workload's power, with the M7 risers every 5.4 um and the M8 straps at 6.16 um
  pitch; the M9 straps and the bump feed points are release 1.2's. The chip keeps 0.48% on VDD of the 3% at 1.25
  times the power.

The grade's register files are clocked 50 ps ahead of the registers' mean at SS, as in release 1.2, from a branch with
one leaf buffer for each macro clock pin and delay stages ahead of its trunks, and its trees aim at 30 ps at the
register pins. Every pin of its clock trees keeps its slew within 60 ps (57.9 ps at worst), where releases 1.0 to 1.2
reach 108.0 ps at their register-file branch (specification, section *Speed grade at 900 MHz*, *Clock edges*).

Outline and placement
---------------------

The outline has been fixed since RTL freeze.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 165.888 x 103.68 um (17,199 um2), a 1.6:1 rectangle with the long side east-west, origin at the lower left
   * - core (standard-cell rows)
     - 161.568 x 99.36 um from (2.16, 2.16) um, so the cells keep 2.16 um from every die edge
   * - contents
     - 39,966 placed cells with 5,984 um2 of cell area and ten register-file macros with 2,715 um2 (signoff-5)
   * - utilization
     - 50.6% of the die (signoff-5), counting the macros and every cell with a signal pin as the specification does,
       against its 50%
   * - orientation
     - R0 only
   * - routing layers inside
     - signals on M2 to M7 over the whole core, power on M1, M2 and M5 to M9

The slices are signed off in R0. A mirrored slice would put the crossbar or the pass-through pins on the other edge
and swap the supply phase under the bumps (see Power), so it would need its own power analysis. Place each slice with
its origin on a multiple of 0.048 um in x and y. Its pins lie on the kit's M4 and M5 tracks, 0.048 um apart and
0.012 um from the block origin, so they then fall on the chip's own tracks.

The chip should not route over the block. The abstract LEF blocks each layer where the block has wires, closing gaps
of up to ten pitches, and leaves the rest open: 37% of M5 and 54% of M7, with 161 of 3,456 M5 tracks and 377 of 2,592
M7 tracks clear across the whole die, while M1 to M4, M6 and M8 are 76 to 90% covered. A chip wire in those openings
would run beside the block's own signals, and no coupling between them has been analysed, so such a wire needs the
chip's own crosstalk check. The M8 and M9 mesh covers the die to within about 2.2 um of each edge. The chip reaches
the signal pins from outside the die edge, on M5 at the north and south edges and on M4 at the west and east edges,
and the supply only through the bumps on the block's M9 straps, which the LEF gives as the VDD and VSS pins.
Nothing of the block lies outside its die, and its cells and grid keep more than 2.1 um from the edge, so the chip
needs no halo for the block's sake. Any halo the chip keeps is for its own wires into the pin rows.

Slices that share the pass-through bus should be placed at the same height. Bit *i* leaves one slice and enters the
next at the same y, so the bus then runs straight across the gap on M4.

Pin order
---------

The pin order file (``doc/pin_order.csv``) lists every pin with its edge, its place along the edge, layer, centre and
interface. It is written by ``make pin-order`` from the routed layout of a named run, and ``make check-floorplan``
fails when the placed pins leave that order. The present file comes from run signoff-5. Every signal pin is 0.024 um
wide and reaches 0.192 um into the die from its edge. Positions below are pin centres, counted from the west end of
the north and south edges and from the south end of the west and east edges.

.. list-table:: North edge (M5, y = 103.584 um)
   :header-rows: 1

   * - order
     - pins
     - interface
     - x (um)
     - pitch (um)
   * - 1 to 98
     - ``xbar_req_data[0]`` to ``[95]``, ``xbar_req_ready``, ``xbar_req_valid``
     - crossbar
     - 40.044 to 67.980
     - 0.288
   * - 99 to 148
     - ``xbar_rel_data[0]`` to ``[47]``, ``xbar_rel_ready``, ``xbar_rel_valid``
     - crossbar
     - 68.268 to 82.380
     - 0.288
   * - 149, 150
     - ``core_clk``, ``core_rst_n``
     - clock, reset
     - 82.956, 83.244
     -
   * - 151 to 184
     - ``xbar_birsp_data[0]`` to ``[31]``, ``xbar_birsp_ready``, ``xbar_birsp_valid``
     - crossbar
     - 83.820 to 93.324
     - 0.288
   * - 185 to 234
     - ``xbar_snoop_data[0]`` to ``[47]``, ``xbar_snoop_ready``, ``xbar_snoop_valid``
     - crossbar
     - 93.612 to 107.724
     - 0.288
   * - 235 to 277
     - ``ahb_haddr[0]`` to ``[11]``, ``ahb_hrdata[0]`` to ``[30]``
     - AHB-Lite
     - 119.436 to 137.628
     - 0.432
   * - 278, 279
     - ``fabric_clk``, ``fabric_rst_n``
     - clock, reset
     - 138.060, 138.540
     -
   * - 280 to 322
     - ``ahb_hrdata[31]``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hsel``, ``ahb_hsize[2:0]``,
       ``ahb_htrans[1:0]``, ``ahb_hwdata[0]`` to ``[31]``, ``ahb_hwrite``
     - AHB-Lite
     - 138.972 to 157.164
     - 0.432

.. list-table:: South edge (M5, y = 0.096 um)
   :header-rows: 1

   * - order
     - pins
     - interface
     - x (um)
     - pitch (um)
   * - 1 to 6
     - ``tap_tck``, ``tap_tdi``, ``tap_tdo``, ``tap_tdo_enable``, ``tap_tms``, ``tap_trst_n``
     - TAP
     - 9.948 to 15.036
     - about 1.0
   * - 7 to 39
     - ``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``
     - scan
     - 16.092 to 48.732
     - about 1.0
   * - 40 to 169
     - ``mc_grant_data[0]`` to ``[127]``, ``mc_grant_ready``, ``mc_grant_valid``
     - memory controller
     - 57.996 to 107.532
     - 0.384

.. list-table:: West and east edges (M4, x = 0.096 and 165.792 um)
   :header-rows: 1

   * - order
     - pins
     - interface
     - y (um)
     - pitch (um)
   * - 1 to 288, west
     - ``neighbor_wdata_in[0]`` to ``[287]``
     - pass-through in
     - 2.316 to 101.340
     - 0.336 and 0.384 in turn
   * - 1 to 288, east
     - ``neighbor_wdata_out[0]`` to ``[287]``, each at the height of its input bit
     - pass-through out
     - 2.316 to 101.340
     - 0.336 and 0.384 in turn

The file lists the supply pins as a fifth face, ``top``, with one row for each M9 strap. Within a bus the bits run in
index order along the edge, and single pins follow their bus in name order.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are its M9 straps. Rails on M1 and M2 feed the cells,
straps on M5 and M6 join them to M7 risers, and a mesh on M8 and M9 spreads the current from the bumps. The mesh is
set in the power grid script of the flow.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - positions (um, from the die origin)
   * - M9, vertical
     - 2.0 um straps, 6.48 um pitch for each net, VSS and VDD 3.24 um apart, from y = 2.15 to 101.53
     - VSS at x = 3.16 + 6.48 *k*, VDD at x = 6.40 + 6.48 *k*, *k* = 0 to 24
   * - M8, horizontal
     - 2.0 um straps, 6.48 um pitch for each net
     - VSS at y = 3.16 + 6.48 *k* (*k* = 0 to 15), VDD at y = 6.40 + 6.48 *k* (*k* = 0 to 14)
   * - M7, vertical
     - 0.544 um risers, 10.8 um pitch for each net
     - VSS from x = 4.16, VDD from x = 5.248
   * - M5 and M6
     - 0.12 um and 0.288 um straps, 5.4 um pitch, and M5 straps over each macro's M4 supply pins
     - over the core

The appliance's bumps sit on a 50 um array with VDD and VSS in a checkerboard. Sign-off assumed the die centre
(82.944, 51.84) at the middle of one array cell, so each slice has four VDD and four VSS bumps over it. They sit at
x = 7.944, 57.944, 107.944 and 157.944 um and y = 26.84 and 76.84 um, with VDD at (7.944, 26.84) and the nets
alternating from there. Each bump's 16 um pad covers two or three M9 straps of its net and feeds them over its whole
footprint. The chip must land every slice on the array in the same way. That means the slice centre lies 75 um east
and 25 um north of a VDD bump, so slices in one row sit a multiple of 100 um apart. Another landing changes
the drop and needs its own analysis.

The IR limit is 3% per rail at 1.25 times the power of the sustained workload. Static drop is linear in current, and
the drops of the block's grid and the chip's add, so the chip's share is what the block leaves.

The workload's power is taken on the final netlist with the activity of the bench's ``+test=workload`` run, at the
typical corner. The register files can be counted in two ways. The kit's register-file Liberty view gives each macro
about 4.4 mW at 800 MHz, and the specification takes 1.5 mW per macro. Sign-off adds the specification's 1.5 mW to
each macro's own Liberty power. Its figures are the signed-off ones and the more pessimistic. The estimate beside them
takes each register file at the specification's 1.5 mW alone, with the logic and the clock tree at the same workload.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - estimate at 1.5 mW per register file
   * - supply
     - 0.7 V nominal (0.63 V at SS)
     - 0.7 V nominal
   * - logic (registers and combinational cells)
     - 7.36 mW
     - 7.64 mW
   * - clock tree
     - 2.39 mW
     - 2.49 mW
   * - register files, from the kit's Liberty view
     - 44.35 mW (4.43 mW each)
     - not counted
   * - register files, from the specification
     - 15.0 mW (1.5 mW each)
     - 15.0 mW (1.5 mW each)
   * - power of the sustained workload
     - 69.1 mW
     - 25.1 mW
   * - block's worst static drop at that power, from the bump pads
     - VDD 15.1 mV (2.15%), VSS 14.5 mV (2.07%)
     - VDD 6.96 mV (0.995%), VSS 6.51 mV (0.929%)
   * - block's drop at 1.25 times that power (86.4 mW and 31.4 mW)
     - VDD 18.9 mV (2.69%), VSS 18.1 mV (2.58%)
     - VDD 8.71 mV (1.24%), VSS 8.13 mV (1.16%)
   * - left for the chip at 1.25 times
     - VDD 2.1 mV (0.31%), VSS 2.9 mV (0.42%)
     - VDD 12.3 mV (1.76%), VSS 12.9 mV (1.84%)
   * - run
     - h5-power (signoff --only power,ir on the release 1.0 layout)
     - ``make ir-estimate`` on the release 1.0 layout

The chip's share covers everything above the block's M9 straps, from the bump pad up. Until the register files' real
power is known, the chip should plan with sign-off's column. The estimate shows how much of that share rests on the
macros' assumed power.

Both columns use the same grid and the same 27 feed points per rail, 2 um squares 8 um apart along each M9 strap under
a bump's pad. They differ in three ways. The estimate counts 1.5 mW per register file where sign-off counts about
5.9 mW. It takes the flow's own M8 and M9 resistances (0.336 and 0.356 ohm per square), where sign-off gives both
layers M7's 0.401. And its logic and clock tree come out about 4% higher, because it reads the router's parasitics and
the bench's random traffic comes out slightly different in the team's simulator. As a cross-check of the setup, the
same analysis with the register files at their Liberty power plus 1.5 mW and sign-off's M8 and M9 resistance gives
sign-off's figures (2.154% on VDD at ``u_node_sram_0``, 2.066% on VSS at ``u_node_sram_2``), and with the flow's M8
and M9 resistance 1.98% and 1.91%.

At sign-off's power the worst drop lies in the register-file columns at the west and east edges, because the macros
draw most of the current. At 1.5 mW per macro it moves to the logic beside the grant engine at the south centre (about
x = 88 um, y = 30 um), between bumps. Both columns rest on the macros' typical-only timing views and on an assumed
macro power, so they are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - tree
   * - ``core_clk``
     - north, x = 82.956 um
     - 1.25 ns, 10 ns in scan shift
     - balanced over every core register from a root buffer at the die centre; the register files on a branch of
       their own, 50 ps ahead of the registers at SS
   * - ``fabric_clk``
     - north, x = 138.060 um
     - 2.5 ns, 10 ns in scan shift
     - local to the register file in the north east
   * - ``tap_tck``
     - south, x = 9.948 um
     - 20 ns
     - local to the TAP in the south west

The three clocks are asynchronous to each other in the functional modes. In scan shift the tester drives ``core_clk``
and ``fabric_clk`` at 100 MHz in phase.

The figures below come from run signoff-5. The project's layout figures check gives the nominal arrival at every
clock pin of a skew group and its spread. Sign-off gives the mean arrival at the registers on port paths, from which
the port budgets are counted. The two are measured in different ways and should not be compared.

.. list-table:: Clock insertion and skew by group, run signoff-5
   :header-rows: 1

   * - group
     - corner
     - arrival at the group's clock pins
     - spread or lead
     - mean arrival at port registers
   * - ``core_clk`` registers
     - SS
     - 238.4 to 257.6 ps
     - 19.2 ps (target 30 ps)
     - 237.6 ps
   * - ``core_clk`` registers
     - FF
     - 117.9 to 134.3 ps
     - 16.4 ps
     - 127.9 ps
   * - register files
     - SS
     - 196.6 to 199.2 ps
     - 48.2 to 50.9 ps ahead of the registers' mean (target 50 ps)
     -
   * - register files
     - FF
     - 96.0 to 108.3 ps
     - 18.3 to 30.6 ps ahead (target 27 ps)
     -
   * - ``fabric_clk`` registers
     - SS
     - 140.8 to 157.6 ps
     - 16.7 ps
     - 138.9 ps
   * - ``fabric_clk`` registers
     - FF
     - 69.6 to 78.5 ps
     - 8.8 ps
     - 72.3 ps
   * - ``tap_tck`` registers
     - SS
     - 208.7 to 211.3 ps
     - 2.6 ps
     - 205.1 ps
   * - ``tap_tck`` registers
     - FF
     - 110.8 to 115.9 ps
     - 5.0 ps
     - 116.3 ps

The registers on port paths lie within 10.6 ps of their mean arrival at SS, and the clock slew at the register pins
is at most 28.1 ps (both signoff-5).

The chip's tree should treat each slice's clock pin as a sink whose registers see the clock one mean arrival later.
The port budgets below are counted from that mean arrival, so the chip's registers that talk to a slice must be
clocked that much after the slice's pin to see the budgets as stated. All eight slices' ``core_clk`` pins should be
balanced with each other as well, because the pass-through bus runs from one slice straight into the next.

Resets
------

Each reset's behaviour, its minimum length and what it does alone are in the interface document's section *Clocks and
resets* (*Core reset*, *Fabric reset* and *TAP reset*). The chip must provide the crossbar's part of a core reset,
which the section *Core reset* states. In test mode
both functional resets bypass their synchronizers (section *Scan*), so the tester drives them directly.

Timing at the ports
-------------------

Each budget is the delay outside the block, before its input register or after its output register, counted from
the mean clock arrival at the block's registers. The minimum external delay is 0 on every port, so hold is met for
any outside path. The constraints assume a ``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input budget
     - output budget
     - modes
   * - crossbar, ``xbar_*``
     - ``core_clk``
     - 650 ps
     - 650 ps
     - every mode
   * - memory controller, ``mc_*``
     - ``core_clk``
     - 450 ps
     - 450 ps
     - every mode
   * - pass-through, ``neighbor_wdata_*``
     - ``core_clk``
     - 600 ps
     - 600 ps
     - every mode
   * - AHB-Lite, ``ahb_*`` and ``fabric_rst_n``
     - ``fabric_clk``
     - 1,000 ps
     - 1,000 ps
     - every mode
   * - TAP, ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_tdo_enable``
     - ``tap_tck``
     - 8 ns
     - 8 ns
     - every mode
   * - scan, ``scan_in``, ``scan_out``
     - ``core_clk`` and ``fabric_clk``
     - 4 ns
     - 4 ns
     - shift

In scan shift the functional ports keep their budgets against the 100 MHz clocks. ``tap_tdo`` and ``tap_tdo_enable``
change on the falling edge of ``tap_tck``. ``core_rst_n`` and ``tap_trst_n`` are asynchronous, and the constraints
bound them by one core period (one shift period in test mode) and by half a TCK period. Sign-off's port checks passed
in every mode at both corners in run signoff-5. The timing figures of paths that reach a macro pin are estimates.

The pass-through bus has one stage of ``core_clk`` flops in each slice, placed in a column by the west edge. Its
budgets of 600 ps on each side describe one slice alone. Each slice may use the 650 ps that its budget leaves, less
uncertainty, so where the bus runs from one slice into the next the two halves together can fill the period with
nothing left for the wire between them. That path must therefore be timed at chip level from the two slices' timing
views and the wire.

Grants leave in decision order. The memory controller must execute them in the order received, because the slice
forgets a ``WRITE`` once it is granted. ``mc_grant_ready`` may be held low for any time, since the slice's 64-entry
queue absorbs grants and the request port stops accepting once it is nearly full. Software writes each slice's id into
``CONFIG`` after power-up, before traffic starts, and again only after a core reset that meets a fabric reset
(interface document, section *Fabric reset*). A fabric reset alone keeps the id, and traffic may go on through it.

The slice makes progress only for traffic within the interface document's condition (section *Latency and
throughput*). In particular, at most three requests at a time may wait in the replay queue for a way, a node or a
tracker entry, and no host may wait on itself, as a host does that keeps a ``LOCK`` until one of its own requests
that needs the locked line is granted. A request to a set with a replay waiting follows the replay into the queue and
is counted in ``REPLAYS``, and requests to other sets go on.

Test
----

Full scan uses 16 chains, stitched by placement. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. Each flop
passes its inverted output to the next, and repair may add inverters, so the test program must take each chain's
polarity from the final netlist.

.. list-table:: Scan chains, run signoff-5
   :header-rows: 1

   * - chains
     - flops each
     - clock
   * - 0 to 2
     - 446
     - ``core_clk``
   * - 3 to 13
     - 445
     - ``core_clk``
   * - 14
     - 445
     - ``core_clk``, then ``fabric_clk`` after its lockup latch
   * - 15
     - 445
     - ``fabric_clk``

The 7,123 scan flops include the 288 pass-through flops. The TAP's own flops are not scanned, because they hold test
mode during shift. Chain 14 holds the only lockup latch, where it passes from ``core_clk`` to ``fabric_clk``, so the
two shift clocks must stay in phase.

``scan_en`` is held at 1 in shift and at 0 in capture by the constraints of each mode, so its changes are not timed.
It also drives the test enable of every clock gate. The tester must therefore change ``scan_en`` only between clock
pulses, and leave at least 2 ns before the next edge of either core clock, a fifth of the 10 ns shift period.
``make check-layout-figures`` measures the latest arrival of ``scan_en`` at its 7,178 scan-enable and clock-gate
test-enable pins (figures ``scan_en reach ss`` and ``scan_en reach ff``), with a ``BUFx4_ASAP7_75t_R`` driving the pin
as at every input, the router's parasitics and no derating, and fails where it exceeds those 2 ns. Measured by make
checks on the release 1.0 layout, the reach is 930 ps at SS and 421 ps at FF.

Test mode is entered through the TAP. Load instruction ``SCAN_CTRL`` and shift in 32'h5CA7_0001, since bit 0 takes
effect only with the key 16'h5CA7 in bits [31:16] and zeros in bits [15:1]. A TAP reset, or Test-Logic-Reset reached
through TMS, clears test mode, so ``tap_trst_n`` must stay high and the controller must stay out of Test-Logic-Reset
through the whole scan test.

The memory BIST runs March C- on all ten macros of a slice at once. It starts from the TAP (instruction
``BIST_CTRL``, bit 0 of the shifted word) or from AHB-Lite (bit 0 of ``BIST_CTRL`` at 0x00C), and a start is refused
unless the slice is idle (interface document, section *Macros and BIST*). Results are read through the TAP from
``BIST_STATUS``, or over AHB-Lite from ``STATUS`` (busy, done, pass, refused), ``BIST_FAIL`` (a fail flag per macro)
and ``BIST_ADDR`` 0 to 9 (the first failing address of each macro). Each run on an idle slice holds the ready outputs
low for 908 ``core_clk`` cycles (about 1.14 us at 800 MHz). After a core reset ``bist_done`` reads 0, but the last
finished run's results stay readable in ``STATUS.bist_pass``, ``BIST_FAIL``, ``BIST_ADDR`` and ``BIST_STATUS``. A
start whose source, the fabric or the TAP, is reset before the core has answered it does not run, so after such a
reset the test program checks ``bist_busy`` or ``bist_done`` before it reads results. With a ``tap_tck`` period of
80 ns or more and runs started from AHB-Lite, the results are read over AHB-Lite (interface document, section *TAP
reset*).

.. list-table:: TAP instructions (4-bit instruction register, captures 4'b0001)
   :header-rows: 1

   * - instruction
     - code
     - register length
   * - ``IDCODE``, selected after reset
     - 4'b0001
     - 32, reads 32'h3475_2001 (revision B: 32'h2475_2001, release 1.0: 32'h1475_2001)
   * - ``BIST_CTRL``
     - 4'b0100
     - 32
   * - ``BIST_STATUS``
     - 4'b0101
     - 84
   * - ``SCAN_CTRL``
     - 4'b0110
     - 32
   * - ``BYPASS``
     - 4'b1111 and every unlisted code
     - 1

Every slice returns the same IDCODE, so the chip's test program tells the slices apart by their place in the TAP
chain. The slices' TAPs can sit in series behind the chip's two-wire 1149.7 adapter. A control register is written
only when at least its own length was shifted, so the adapter's command scans of 0 to 31 shifts change nothing, and a
scan through several TAPs with the others in ``BYPASS`` writes the last 32 bits shifted in. The register layouts are
in the interface document's section *TAP*.

Views
-----

``make views`` writes the views into ``build/views`` from the final layout and reads each one back in the tool that
consumes it (``make signoff`` runs it too). None of them is committed. The views of release 1.0 come from the layout of
run signoff-5, which the release run rebuilt identically.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use
   * - GDS
     - ``grimma_op.gds``
     - chip assembly, merged as sign-off checks it; the register-file macros are empty cells, because the kit has no
       layout for them
   * - abstract LEF
     - ``grimma_op.lef``
     - chip floorplan and routing: class BLOCK at the fixed outline, every signal pin with its shape and layer, VDD and
       VSS as the M9 straps, obstructions as described under *Outline and placement*
   * - Liberty, func, shift and capture at SS and FF
     - ``grimma_op_MODE_CORNER.lib`` with ``grimma_op_MODE_CORNER_early.lib``
     - chip timing with the slice as one cell; the early companion holds the earliest output arrivals, for the
       chip's min analysis
   * - netlists
     - ``grimma_op.v``, ``grimma_op_physical.v``
     - chip simulation and flat timing (logic cells only), and LVS (with taps, fillers and decaps)
   * - SPEF
     - ``grimma_op.spef``
     - flat timing with the netlist; the kit has one set of extraction rules, so one SPEF serves SS and FF
   * - SDC, one per mode
     - ``grimma_op_MODE.sdc``
     - the block's constraints written flat, with the port budgets counted from the registers' mean arrival and
       without driving cells
   * - DEF and the router's database
     - ``grimma_op.def``, ``grimma_op.odb``
     - pins, placement and routing for the chip's tools; the database only for the router that wrote it
   * - port timing
     - ``port_timing.txt``
     - the models against the flat routed block at sampled ports, with the run's verdict

The models are written one mode and corner to a session, from SDC files without driving cells, so the fast model does
not take slow delays. Bist mode has no model of its own, because its port timing is the functional one.

The block's on-chip variation (5%, 10% on the register files) is folded into every input's setup and hold tables. The
chip times each model with its ordinary derate on cell delays, ``set_timing_derate -early 0.95 -late 1.05`` (global,
or ``-cell_delay`` on the model's cell), which then gives the outputs' arrivals too. It must not derate the models'
checks: where it derates checks, it exempts the models with ``set_timing_derate -cell_check -early 1.0 -late 1.0`` on
their cell. ``scan_en`` has no arc in any model, because every mode holds it by case analysis; the chip bounds it as
the section *Test* says.

Some ports of each interface, the model with the chip's derate beside the flat routed block, both in ps from the
views of the signoff-5 layout (``make views`` at the release commit). Setup and hold are the requirement at the port,
latest is the output's arrival after the clock, all against the mean arrival.

.. list-table::
   :header-rows: 1

   * - port
     - check
     - SS model
     - SS flat
     - FF model
     - FF flat
   * - ``xbar_req_valid``
     - setup
     - 185.9
     - 185.9
     - 80.6
     - 80.6
   * - ``xbar_req_ready``
     - latest
     - 543.0
     - 541.9
     - 276.2
     - 275.7
   * - ``mc_grant_ready``
     - setup
     - 442.2
     - 442.2
     - 223.7
     - 223.7
   * - ``mc_grant_valid``
     - latest
     - 515.7
     - 511.6
     - 255.8
     - 254.0
   * - ``ahb_hsel``
     - hold
     - 9.1
     - 9.1
     - 18.6
     - 18.6
   * - ``ahb_hrdata[31]``
     - latest
     - 865.9
     - 863.8
     - 420.7
     - 419.7
   * - ``neighbor_wdata_in[0]``
     - setup
     - -42.3
     - -42.3
     - -34.2
     - -34.2
   * - ``neighbor_wdata_out[0]``
     - latest
     - 439.3
     - 422.1
     - 229.7
     - 222.5
   * - ``tap_tdi``
     - hold
     - 23.4
     - 23.4
     - 29.2
     - 29.2
   * - ``tap_tdo``
     - latest
     - 358.4
     - 357.9
     - 182.8
     - 182.6
   * - ``scan_in[0]`` (shift)
     - hold
     - -39.6
     - -39.6
     - -6.8
     - -6.8
   * - ``scan_out[15]`` (shift)
     - latest
     - 446.1
     - 445.3
     - 226.2
     - 225.9

At the sampled inputs the models match the flat block exactly. Outputs are at most 2 ps optimistic (up to 5.3 ps at
a few outputs of releases 1.8 and 1.9, section *Releases 1.8 and 1.9, revision D*), and on some ports
up to 23 ps pessimistic, because the model gives the output a lumped pin load. Every figure that involves a
register-file macro pin, the macros' share of the clock arrival, the power and the IR drop rest on the macros'
typical-only timing views and are estimates, and so are those parts of the Liberty views.

Not run or not checked
----------------------

* Nothing has been checked at chip level: the landing of the bumps on a placed slice, abutment of two slices, DRC across
  the die edge, IR drop with the chip's own grid, coupling to chip wires over the block, and the timing of the
  pass-through bus from slice to slice.
* Orientations other than R0 have not been analysed.
* The drop of releases 1.7 and 1.9 is judged only at the eight bump phases of eight abutted slices, with the die's
  centre on a bump row, and no slice of them has been abutted to another.
* The register-file macros have no layout, so LVS treats them as black boxes and the GDS holds empty cells for them.
* ``scan_en`` is timed in no mode. Only its reach is checked, by ``make check-layout-figures`` at nominal delays
  without on-chip variation (930 ps at SS and 421 ps at FF against 2 ns, measured by make checks on the release 1.0
  layout). The tester's own timing of the change is not checked.
* The Liberty models are compared with the flat block at 28 input and 26 output rows only; the other inputs rest on
  the generator's own tables and the measured change from the derates.
* The abstract LEF was read back by routing into every pin of one placed block from a small die's edge, which shows
  that each pin can be reached, not that a chip floorplan routes.
