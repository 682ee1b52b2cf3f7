revc-4: release 1.6's ECO with the changed nets below M5, its checks and a first full sign-off
=============================================================================================

Run revc-3's layout failed sign-off's frozen check because the detailed router moved a via between M5 and M6 of a net
that the change does not touch. The new net ``revc_status_write`` had taken the M5 track at x = 133.836 um, ending
0.08 um from the VIA56 of ``neighbor_wdata_out[118]``. The first pass of the router left that one spacing violation,
and the second pass cured it by sliding the neighbour's via and M5 stub 0.288 um to the east.

Two tries, each a full run of ``make revc-metal-eco``:

.. list-table::
   :header-rows: 1

   * - try
     - nets whose wiring differs from release 1.5
     - result
   * - every other routed net held under dont_touch during the route
     - 57, ``neighbor_wdata_out[118]`` among them (the same move)
     - taken out: dont_touch does not keep the router from moving a wire to make way
   * - the 56 changed nets kept to M2 to M4 (global routing still M2 to M5)
     - 56, exactly the changed nets
     - kept; the router again cleared one violation in its second pass, this time without touching another net

The layer range is the router's own per-net setting, so its command lives in ``tools/eco_tools.mk`` and the layers
(``RM_NET_LAYERS``) in ``eco/revc_metal.mk``. With the dont_touch hold taken out again, the stage wrote the same
database byte for byte. Final DEF sha256 ``c36ec7b645c1``; the ECO's report:

.. code-block:: text

   nets routed again: 56 (35 had wires)
   cells added, removed, moved or resized: 0
   ends under 8 ps of hold slack: 0

``make revc-metal-masks`` compares the final DEF with release 1.5's: 0 of 93,709 cells changed (fill included), the
power grid unchanged, 56 nets with new wiring, and shapes changed on V1, M2, V2, M3, V3, M4, V4 and M5 only. On M5 and
V4, three old nets that were routed again lost their M5 pieces (six wires, nine vias), and ``ahb_hwdata[5]``, now
read by a spare delay cell, gained a 0.17 um M5 stub and a VIA45 at its pin on the top edge, which lies on M5. M1 and
everything from V5 up keep their shapes, so release 1.6 needs eight new masks.

The spares used (21) and the nets whose wiring changed (56):

.. code-block:: text

   spare_04_ao22_0 spare_05_ao22_0 spare_05_aoi22_0 spare_05_nand2_0 spare_05_nand2_1 spare_05_nand2_2
   spare_05_nor2_0 spare_05_nor2_1 spare_05_nor2_2 spare_05_oai21_0 spare_10_nand2_0 spare_10_nor2_0
   spare_11_aoi21_0 spare_11_aoi22_0 spare_11_delay_0 spare_11_flop_0 spare_11_inv_0 spare_11_nand2_0
   spare_11_nor2_0 spare_11_nor2_1 spare_11_nor2_2

   _08134_ _08166_ _08196_ _08306_ _12138_ _12158_ _12170_ _12182_ _12190_ _12196_ _12293_ _12311_ _12323_
   _12335_ _12343_ _12349_ _26391_ _26440_ ahb_hwdata[5] net1241 net1257 net4275 net4316 revc_counted_a
   revc_counted_b revc_counted_c revc_counted_e revc_counted_f revc_counted_g revc_counted_k revc_counted_m
   revc_counted_p revc_counted_r revc_error_kept revc_error_low revc_error_next revc_error_seen
   revc_idcode_hold28 revc_read_data1 revc_read_data5 revc_status_read revc_status_write revc_write_data5
   spare_04_low_3 spare_05_low_0 spare_05_low_1 spare_05_low_2 spare_05_low_3 spare_10_low_0 spare_10_low_1
   spare_11_flop_0__scan_q spare_11_low_0 spare_11_low_1 spare_11_low_2 spare_11_low_3 spare_11_low_4

.. code-block:: text

   layer    added  removed   nets  mask
   V1          97       80     56  changed
   M2         184      138     56  changed
   V2         191      105     55  changed
   M3         197      101     55  changed
   V3         128       33     34  changed
   M4          68       26     34  changed
   V4           1        9      4  changed
   M5           1        6      4  changed
   M1, V5 to V9, M6 to M9, Pad: 0 added, 0 removed, unchanged

The counts are the DEF's wire elements (segments, vias and patches) of the changed nets on each layer.

The project's proof
-------------------

The equivalence checker still finds no partner for revision C's ``error_seen`` while the spare flop keeps its own
name, and gives no answer (exit 2). Tried on release 1.6's netlist:

.. list-table::
   :header-rows: 1

   * - setting
     - answer
   * - as for every release (registers free, any power-up state)
     - no relation between the registers found, 65 s
   * - both designs after a reset of all three reset inputs for 8 cycles, in either of the checker's two reset modes
     - no relation found, search budget spent at 672 and 702 s
   * - a middle netlist with the flop renamed, given as a step of the proof's chain
     - no relation found; the step was not used
   * - the flop renamed in the netlist that the proof reads
     - proved in 9 s

``make revc-metal-equivalence`` therefore proves a copy of the final netlist in which ``spare_11_flop_0`` alone takes
the name that synthesis gives the register (``u_fabric.u_registers.error_seen$_SDFF_PP0_``).
``eco/rename_instance.py`` changes that one instance name and stops if the copy differs in anything else or if the
name is taken already. Renaming an instance does not change what the netlist does, so the proof holds for the final
netlist. Sign-off's own equivalence and RTL checks read the final netlist as it is.

The project's checks
--------------------

``make revc-metal-checks`` on the final netlist and DEF: shift through the 16 chains, BIST at 1.25 ns, four-state reset
on the RTL and the netlist, and the new ``check-revision`` simulation pass; the layout figures pass with no pending
row, including the spare items with the plan's 21 spares held to the plan:

.. code-block:: text

   PASS spare ties: 840 inputs tied or on scan_en, 366 outputs open, 0 problems
   PASS spares in use: 21 spares taken by the change (flop 1, inv 1, nand2 5, nor2 7, aoi21 1, oai21 1, ao22 2, aoi22 2, delay 1)
   PASS register file lead ff_min: least lead 20.6 ps at u_table_sram_1.u_macro/rclk, at least 20 ps
   PASS clock_slew: 57.1 ps at the worst of 8381 tree pins (0 without a slew), limit 60 ps
   identification run: ID 47520003, IDCODE 34752001
   error summary run: STATUS 00000020 after a port parity error
   error summary run: STATUS 00000000 after a write of one to bit 5
   error summary run: STATUS 00000020 after a bad opcode

Each new check was seen to fail: ``check-revision`` on release 1.5's netlist (``ID reads 47520001``, ``IDCODE reads
24752001``, bit 5 never set), the spare items with a plan that names a cell that is no spare (``FAIL spares in use``)
and with no plan at all (``FAIL spare ties``, 66 problems).

Sign-off
--------

``signoff run signoff/grimma_op_revc_metal.toml -j 8`` on this layout, before the faults were in the configuration:
every check passed (frozen 15 of 15, goals 17 of 17 with ``nets_rerouted`` 56, equiv, rtl, bench 17 of 17, gatesim,
DRC, LVS, IR) except record, which has no row for the level until a ``--record`` run; setup +95.7 ps at SS, hold
+7.4 ps at FF, +17.3 ps at TT and +22.0 ps at SS, 69.10 mW, IR 2.13%. Antenna is not applicable, because the kit's
LEF holds no antenna rules. Run revc-5 is the recorded sign-off.
