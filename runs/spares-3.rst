spares-3: release 1.5 signed off
================================

The layout of commit ``fadaab3`` (``make spares-final``; DEF sha256 ``afa55cc3b65d``) is release 1.5. It is layout 5 of
run spares-1 with the routed ECO's hold threshold at 8 ps in place of 3 ps (run spares-2). The ECO found one end under
8 ps on its own timing, ``u_passthrough.data_out[150]`` at 6.8 ps, and gave it an ``HB1xp67``; nothing else changed
(the flow's own final timing: setup +95.1 ps, hold +7.8 ps). Layout 5, routed and finished again from the same
global route, had come out byte for byte the same (``49d55c2bda75``), so the stages repeat at their fixed four
threads.

``signoff run signoff/grimma_op_revb_spares.toml -j 8 --record --out build/signoff/spares`` on commit ``fadaab3`` gave
SIGNOFF PASS with 30 checks in 28 min 20 s, while CI ran beside it, and wrote the 16 figures that
``runs/signoff.csv`` keeps for ``grimma_op_revb_spares``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 112 s
   PASS  slack        84 of 84 items passed, 360 s
   PASS  drc          3 of 3 items passed, 1032 s
   PASS  ir           2 of 2 items passed, 1045 s
   PASS  clocks       44 of 44 items passed, 1524 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       4 of 4 items passed, 168 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grimma_op_revb_spares: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (spares-3)
     - release 1.4 (clock-3)
     - goal or limit
   * - setup at SS: func, capture, BIST; shift
     - +95.6 ps; +1,251.2 ps
     - +49.1 ps; +1,248.3 ps
     - at least +44 ps in each
   * - hold at FF, TT, SS (every mode)
     - +6.6, +16.9, +22.0 ps
     - +2.3, +13.8, +24.2 ps
     - met with 10 ps uncertainty; at FF at least +5 ps
   * - cell area
     - 5,792.4 um2 (spares 58.5 um2)
     - 5,789.8 um2
     - at most 5,884.3 um2
   * - power of the workload (clock)
     - 69.10 mW (2.71 mW)
     - 68.90 mW (2.44 mW)
     - at most 69.9 mW
   * - static drop, VDD and VSS
     - 2.13%, 2.08%
     - 2.14%, 2.07%
     - 2.4%
   * - clock skew; port skew; clock slew at the register pins
     - 23.3 ps; 11.4 ps; 23.4 ps
     - 17.1 ps; 10.6 ps; 28.2 ps
     -
   * - frozen against release 1.2's layout
     - ports, pins, pin order, outline unchanged
     - ports, pins, pin order, outline, placement and clock tree unchanged but the branch
     -

The worst hold end at FF is now ``neighbor_wdata_in[164]`` into ``u_passthrough.data_out[164]`` (+6.6 ps), the
pass-through port that was second in run spares-2. The drop is worst at the west wait-list macro
``u_node_sram_0.u_macro`` (2.13% on VDD), where the grade's first drop map had its worst too. With 0.27% in hand the
grid keeps release 1.0's straps; the grade needed denser ones at 77 mW.

The project's checks on this layout all pass with no pending row (``make spares-checks``): shift through 16 chains,
March C- BIST at 1.25 ns, the four-state reset simulation, and the layout figures: utilization 49.47%, SLVT 1.5%,
skew 25.8 ps at SS and 17.0 ps at FF, register-file lead 48.0 to 51.6 ps at SS and 20.6 to 24.6 ps at FF (bounds 55
and 20 ps), clock slew 57.1 ps at worst of 8,381 tree pins, ``scan_en`` reach 862.1 ps, and the spare item (24
islands, 553 cells, 58.51 um2, every input tied or on ``scan_en``, every output open, 121 tie cells of at most 8
inputs, 46 of 46 scan spares in chains, the farthest site 19.70 um from an island's box and 19.36 um in the
pass-through column). ``make spares-equivalence`` proved the final netlist equal to revision B's RTL; the pin order is
as released; ``make spares-views`` gave VIEWS PASS, and the LEF has release 1.2's size and 1,069 pins. The floorplan
check passes on the final DEF (``make check-floorplan-final``), and on release 1.4's final DEF too.

Not judged here: the spares' own function in a fix, which release 1.6 (revision C in metal) is to use first.
