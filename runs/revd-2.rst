revd-2: revision D laid out in both outlines
============================================

Revision D changes logic in the core, the register file, the BIST controller and the TAP, too much for the spare
islands of releases 1.5 and 1.7, so it is laid out anew with their flows: release 1.8 in release 1.2's die and pins
(``make revd-final``, build/revd_wide) and release 1.9 in the tall outline (``make revd-tall-final``,
build/revd_tall). Synthesis gives 32,282 cells against revision C's 32,524 and meets the clock with 3 ps to spare on its
estimate, where revision C missed it by 0 ps.

First layouts: a fault in the flow
----------------------------------

The first sign-off of both layouts failed its equivalence check: release 1.9's ``neighbor_wdata_out[4]`` and release
1.8's ``u_core.u_lock_pipeline.defer_index[3]`` and the wait-list write addresses differed from the synthesized
netlist. The project's own proof gave NOT-EQUIVALENT on the same netlist. The cause was the restitching of the chains
along the tree's leaves. Chain 0 ended at ``u_passthrough.data_out[4]``, whose QN reached both ``scan_out[0]`` and,
through the buffer ``load_slew4477``, the inverter that drives ``neighbor_wdata_out[4]``. Taking the port's buffer off
the old chain end, the restitch walked back through every buffer and took ``load_slew4477`` off instead, so the new
chain end, ``u_core.u_snoop_out.order[39][2]``, drove the output. The walk now stops at a net that has other loads
(``flow/scan.tcl``). Releases 1.5 and 1.7 rebuild byte for byte with the fix (``afa55cc3b65d``, ``9b665d2b5e86``),
so their chain ends never shared a buffer.

Clock trees
-----------

On the settings of releases 1.5 and 1.7 the project's checks failed both layouts on the clock tree, although sign-off
passed their timing. Each row below is a whole layout judged by the layout figures on its routed parasitics:

.. list-table::
   :header-rows: 1

   * - layout
     - change to the tree
     - skew SS / FF (30 ps)
     - register-file lead SS; FF (at most 55; at least 20)
     - worst clock slew (60 ps)
   * - wide, first
     - release 1.5's settings
     - 23.8 / 15.5
     - 50.0 to 60.3; 22.1 to 25.2
     - 62.9 (16 pins over)
   * - wide W1
     - tree buffers sized for 45 ps edges
     - 32.0 / 20.1
     - 39.8 to 50.8; 21.5 to 29.3
     - 55.6
   * - wide W2
     - the same for 40 ps
     - 41.0 / 23.0
     - 46.1 to 56.7; 24.1 to 28.2
     - 62.7
   * - wide W3, kept
     - 45 ps, and stronger delay cells for the branch
     - 32.1 / 20.3
     - 45.6 to 51.0; 21.4 to 28.5
     - 55.8
   * - wide W5, W6
     - 55 ps, stronger delay cells (up to BUFx12f, up to BUFx24)
     - 28.2 / 16.0
     - 45.3 to 61.0; 18.7 to 28.1
     - 57.1
   * - tall, first
     - release 1.7's settings (45 ps sizing, bound 25 ps)
     - 41.7 / 28.0
     - 50.4 to 54.9; 23.8 to 29.6
     - 63.1 (7 pins)
   * - tall T1, T2
     - 40 ps sizing; the same with a bound of 20 ps
     - 53.3 / 31.9
     - 48.6 to 53.8; 26.6 to 29.0
     - 65.1
   * - tall T3, T4
     - the tree builder may copy clock gates; the same with 20 ps
     - as the first (no gate was copied)
     - as the first
     - as the first
   * - tall T5
     - 55 ps sizing
     - 45.2 / 31.3
     - 48.1 to 55.3; 25.4 to 27.9
     - 72.5
   * - tall T6, kept
     - the tree builder aims register pins at 25 ps
     - 33.5 / 19.5
     - 43.3 to 49.7; 23.3 to 29.8
     - 63.6 (2 pins)
   * - tall T7
     - the same at 22 ps
     - 32.1 / 15.9
     - 42.8 to 48.7; 23.1 to 31.9
     - 56.8, but utilization 50.42% (cells 5,956 um2)
   * - tall T8
     - 25 ps with 42 ps sizing
     - 38.9 / 29.2
     - 41.3 to 53.3; 25.5 to 29.0
     - 66.2

In the wide layout the lead failed because the west and east groups took no delay stage: one BUFx6f stage cut the
lead by 18 ps at SS and took the FF lead under its floor. The stronger delay cells take smaller steps (W3: one BUFx12f
stage, 46.8 and 45.5 ps at SS on estimated wires). The edges failed at the mid-level buffer ``clkbuf_4_2__f_core_clk``
(BUFx4f, 63.5 ps on estimated wires) and one gated root, which the 45 ps sizing mends, but the sizing also moves the
earliest registers, the snoop scheduler's, about 5 ps earlier, and the skew rises from 23.8 to 32.1 ps.

In the tall layout the latest registers belong to the tracker lines. Their clock gates hang off a first-level leaf at
134 ps, and under each gate the tree builder put three levels of BUFx4 to BUFx8 buffers, whose edges reached 53 ps
on the routed wires and whose stages took 47 to 56 ps each. Line 29's registers arrived at 328.7 ps against 287.0 ps
for the earliest ungated ones. A sharper aim for the tree builder (25 ps) gives those subtrees stronger buffers. At
22 ps the edges meet the item, but the tree's cells take the area over the ceiling.

Kept: W3 as release 1.8 (``flow/config_revd.mk``: 45 ps sizing and the branch's delay cells up to BUFx12f; DEF sha256
``db9f4e5f06ce``) and T6 as release 1.9 (``REVD_TALL_CTS_SLEW`` 25 in ``flow/revd.mk``; ``7f847ae368d8``). Both
rebuilt byte for byte from the committed settings in the project's build folders. The skew at SS of both (32.1 and
33.5 ps) and release 1.9's clock slew (63.6 ps at two tree pins) stay on the pending list with this cause. The spare
tie check now follows ``scan_en`` through inverter pairs, which repair put on release 1.9's ``scan_en`` net.

Not done: sizing the tree on routed or global-route parasitics, which the gated subtrees' estimates (up to 18 ps under
the routed edges) call for, and a placement that keeps each tracker line's registers together.

Hand-off views
--------------

The views check compares the Liberty models with the routed block's flat timing. On both layouts the hold model of a
few outputs comes out more than the 2 ps tolerance optimistic: release 1.8's ``ahb_hrdata[31]`` by 2.6 ps at SS and 2.3 ps at
FF (model 332.4 against 329.8 ps without derates), release 1.9's ``neighbor_wdata_out[287]`` by 5.3 ps at SS and FF
(460.2 against 454.9 ps) and ``neighbor_wdata_out[0]`` by 2.1 ps at SS. The early
companion library moves each clock-to-output table by the flat block's earliest less latest arrival, at the input
slew of the latest path, and at these outputs the two paths' slews differ. Release 1.7's views pass with the same
scripts on this machine. The views check stays failing for both releases, a listed miss.
