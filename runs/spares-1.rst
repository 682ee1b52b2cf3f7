spares-1: release 1.5 laid out, from the first layout to the chosen branch
=========================================================================

Release 1.5 is revision B laid out anew at 800 MHz with 24 spare islands (``make spares-final``, settings
``flow/config_spares.mk``; specification, section *Spare cells*). Synthesis at 1.25 ns with release 1.2's
constraints gave the same netlist as revision B's own synthesis (``build/revb/flow/synth``, byte for byte). Release
1.2's pins came from its routed DEF (1,067 signal pins placed by ``flow/pins_from_layout.tcl``). Five layouts were
routed in this run, all from the same synthesis, floorplan and global placement. They differ in the register-file
branch and in fixes to the scripts.

The islands
-----------

The island script placed 24 islands of 23 cells each (24 in the TAP's island), 553 cells and 58.51 um2, after
global placement. The six points of the 6 by 4 grid that fell on the west and east macro columns moved 5.1 um into
the pin channels, and the two that fell on the grant queues moved 4.0 and 4.3 um. The register file's cells centre at
(135.4, 20.0) um and the TAP's at (118.9, 20.2) um, so ``spare_04`` became the TAP's island and ``spare_05``,
``spare_10`` and ``spare_11`` the register file's. Placement with the spares came to 8,433 um2 of design area and
+102.5 ps of setup at SS on estimated wires.

Four faults of the scripts showed on the way and were fixed before the layouts below were judged:

- Connecting a tie to a cell already marked dont_touch is refused, so the marks now come after the wiring.
- The flops' clock pins are of type CLOCK, not SIGNAL, and were left without a net. The check of unclocked
  registers at placement caught the 48 flops.
- The tree stage's step that takes out idle buffers tried to remove the spare buffers, inverters and delay cells,
  whose outputs are open by design. It now leaves every cell kept from repair.
- The simulator warns where an instance and a net share a name, which failed the shift simulation's last-line test.
  The tie nets are now named ``spare_NN_low_N``.

The register-file lead
----------------------

Release 1.5 must keep each macro clock pin's lead at most 55 ps at SS and at least 20 ps at FF (review rows SP-01
and SP-02). The layout figures give the leads on each routed, extracted layout:

.. list-table::
   :header-rows: 1

   * - layout
     - branch
     - lead at SS
     - lead at FF
     - setup / hold (flow)
   * - 1
     - the grade's: chosen by the SS lead alone, stages beside the trunk
     - 48.1 to 51.2 ps
     - 13.6 to 24.9 ps
     - +85.6 / +7.7 ps
   * - 2
     - chosen by the lead at both corners (aim 50, at most 52 at SS, at least 23 at FF)
     - 49.3 to 52.4 ps
     - 18.4 to 24.0 ps
     - +101.8 / +6.1 ps
   * - 3
     - as 2, with the delay stages spread along the trunk wire
     - 43.5 to 50.5 ps
     - 18.6 to 23.4 ps
     - +78.8 / +6.1 ps
   * - 4
     - as 3, aims 54, 57 and 24 ps
     - 49.3 to 57.2 ps
     - 21.3 to 27.3 ps
     - +71.4 / +5.8 ps
   * - 5
     - as 3, aims 52, 54 and 24 ps
     - 48.0 to 51.6 ps
     - 20.6 to 24.6 ps
     - +95.1 / +6.3 ps

On layout 1 the east group (``u_node_sram_2``, ``u_node_sram_3``, ``u_table_sram_2``, ``u_table_sram_3``) led by
13.6 to 15.9 ps at FF and the south group by 23.8 to 24.9 ps, at the same 48 to 51 ps at SS. The branch root stands at
(76.0, 64.3) um beside the tree's root, and its net runs about 82 um to the east trunk, 69 um to the west one and 40 um
to the south one, on M4 and M5 at 19 ohm/um. That wire's delay is the same at both corners while a cell's halves at
FF, so a group behind long wires leads less at FF at the same SS lead. Fitting each group's arrivals to a cell part
that halves and a wire part that does not gives about 19 ps of wire for the east group, 9 ps for the west and under
1 ps for the south. A choice by the SS lead alone cannot see this.

Layout 2 chose the branch by the lead at both corners (``MACRO_CLOCK_FF_FLOOR``, ``MACRO_CLOCK_SS_CEILING``), which
lifted the east group by 5 ps at FF. Layout 3 also put the delay stages halfway along the line to their trunk, so that
each drives half of the long wire (``MACRO_CLOCK_STAGE_SPREAD``). It moved the estimates the right way but not the
routed leads, which came out 3 to 5 ps under the estimates at FF and up to 4 ps under them at SS. Layout 4 aimed 4 ps
higher to make up for that. Its routed ECO stopped first because setup repair had put a clock inverter
(``CKINVDCx16``) on the net from a chain's flop to the next one, and the chain tracer followed buffers and plain
inverters only. With the tracer fixed, and the layout figures' tracer too, the FF bound held (21.3 ps), but the west
group's ``wclk`` pins came out at 56.5 to 57.2 ps at SS, since there the routed leads sat up to 1 ps over the
estimates. Layout 5 aims at 52 ps at SS with at most 54 ps and at least 24 ps at FF, and meets both bounds at every
pin. Its margins are thin at FF (0.6 ps at ``u_table_sram_1.u_macro/rclk``) and 3.4 ps at SS.

Layout 5
--------

Layout 5 (DEF sha256 ``49d55c2bda75``) is the one that went to sign-off:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (flow's timing)
     - hold WNS
   * - placement, ideal clocks
     - +102.5 ps
     - -10.7 ps (not repaired yet)
   * - clock tree, before and after repair
     - -41.1 ps, +71.1 ps
     - -124.2 ps, +7.8 ps
   * - global route (26 gcell edges over capacity after repair, all with free tracks)
     - +85.1 ps
     - +7.4 ps
   * - routed, extracted, after the routed ECO (no router violation; no end under 3 ps)
     - +95.1 ps
     - +6.3 ps

Repair added 2,302 rebuffers, 25 load-slew buffers, 84 remaps and 1,114 hold cells. The cells with a signal pin cover
5,792.3 um2. The project's checks (``make spares-checks``) all pass on it: shift through the 16 chains of 448 and 449
flops, March C- BIST at 1.25 ns, the four-state reset simulation, and the layout figures with utilization 49.47%,
SLVT 1.5%, ``core_clk`` skew 25.8 ps at SS and 17.0 ps at FF, clock slew 57.1 ps at worst of 8,381 tree pins, the
spare item (24 islands, 890 inputs tied or on ``scan_en``, 386 outputs open, 121 tie cells of at most 8 inputs, all
46 scan spares in chains, reach 19.70 um outside the pass-through column and 19.36 um in it) and both lead bounds.
