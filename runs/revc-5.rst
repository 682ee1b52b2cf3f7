revc-5: release 1.6 signed off
==============================

The layout of run revc-4 (``make revc-metal``; DEF sha256 ``c36ec7b645c1``) is release 1.6.
``signoff run signoff/grimma_op_revc_metal.toml -j 8 --record --out build/signoff/revc_record`` on commit ``790e726``
gave SIGNOFF PASS with 30 checks in 24 min, and wrote the 16 figures that ``runs/signoff.csv`` keeps for
``grimma_op_revc_metal``:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 74 s
   PASS  lvs          7 of 7 items passed, 118 s
   PASS  slack        84 of 84 items passed, 470 s
   PASS  ir           2 of 2 items passed, 638 s
   PASS  equiv        6 of 6 items passed, 719 s
   PASS  rtl          7 of 7 items passed, 767 s
   PASS  bench        17 of 17 items passed, 771 s
   PASS  drc          3 of 3 items passed, 822 s
   PASS  gatesim      24 of 24 items passed, 866 s
   PASS  clocks       44 of 44 items passed, 1417 s
   PASS  goals        17 of 17 items passed, 0 s
   PASS  faults       3 of 3 items passed, 8 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grimma_op_revc_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

Antenna is not applicable because the kit's LEF has no antenna rules.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (revc-5)
     - release 1.5 (spares-3)
     - goal or limit
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - (a new layout)
     - 0 each
   * - nets rerouted
     - 56
     -
     - at most 56, the plan's nets
   * - setup at SS: func, capture, BIST; shift
     - +95.7 ps; +1,251.2 ps
     - +95.6 ps; +1,251.2 ps
     - at least +44 ps in each
   * - hold at FF, TT, SS (every mode)
     - +7.4, +17.3, +22.0 ps
     - +6.6, +16.9, +22.0 ps
     - met with 10 ps uncertainty; at least +5 ps at FF
   * - clock skew, port skew, clock slew at register pins
     - 23.3, 11.4, 23.4 ps
     - 23.3, 11.4, 23.4 ps
     -
   * - power of the workload; static drop on VDD
     - 69.10 mW; 2.13%
     - 69.10 mW; 2.13%
     - at most 69.9 mW; 2.4%
   * - cell area
     - 5,792.4 um2
     - 5,792.4 um2
     - at most 5,884.3 um2

The worst setup end (``mc_grant_ready`` to ``u_core.u_grant_engine.credits[6]``) and the worst hold end at FF
(``neighbor_wdata_in[164]`` to ``u_passthrough.data_out[164]``) are release 1.5's, and neither lies on a changed net.
Their slacks moved by +0.1 and +0.8 ps, for the reason given below.

The three planted faults of the configuration each failed the check that they aim at: the spare flop's D left on its
tie (``STATUS reads 00000000 after a port parity error``), the IDCODE bit left as revision B's (``IDCODE reads
24752001``) and chain 9 cut at its first flop (``chain 9: scan_out``).

Shift of the worst ends
-----------------------

Neither end moved because of its own wiring. The port budgets count from the core_clk register whose clock arrival,
midway between early and late, lies nearest the mean of the 6,561 core_clk register clock pins at that corner. The
ECO changed the extracted capacitance of 47 clock nets by at most 0.08 fF, each within 0.4 um of a rerouted wire on the
same or the next layer, and 1,380 register clock pins moved by at most 0.03 ps at FF. The mean moved by 1.6 fs at SS
and 0.8 fs at FF, which was enough to pass the reference to a register with the same midway arrival (within 2 fs) but
a different early and late latency. Sign-off's reports of release 1.5 (``build/signoff/spares``, run spares-3) and of
this run (``build/signoff/revc_record``) show the swap.

.. list-table::
   :header-rows: 1

   * - check
     - reference, release 1.5
     - reference, release 1.6
     - latency used, 1.5 and 1.6
     - worst slack, 1.5 and 1.6
   * - setup at SS
     - ``u_core.u_free_list.g_bank[2].in_use[101]``
     - ``u_core.u_free_list.g_bank[1].in_use[15]``
     - late, 273.666 and 273.540 ps
     - +95.592 and +95.725 ps
   * - hold at FF
     - ``u_core.u_tracker.g_line[1].tag_q[9]``
     - ``u_core.u_replay_queue.slot_request[2][55]``
     - early, 120.024 and 120.872 ps
     - +6.578 and +7.425 ps

We timed both final layouts again with OpenROAD's STA, sign-off's extraction, the kit's Liberty and
``constraints/func.sdc``, and got the same slacks. With the reference forced to the other release's register, each
layout gives exactly the other's worst hold at FF, so none of the 0.85 ps comes from parasitics. At SS the swap gives
+0.127 ps and the wiring +0.006 ps, through ``clknet_3_1_0_core_clk`` on the capture clock (25.735 fF before, 25.745 fF
after). The ECO removed the M5 piece of ``_26391_`` that crossed this net and moved an M3 wire of ``_08196_`` 0.25 um
closer to it. The other 26 nets of the setup path and the 15 of the hold path, clocks included, have the same
capacitance and coupling in both extractions and in the flow's own SPEF. No net on either path couples to a rerouted
net, although the extraction lumps couplings under 0.1 fF to ground and so hides smaller ones. Both sign-off runs read
the same Liberty copies, extraction settings and constraints apart from the reference pins. The TT hold shift
(+16.911 to +17.331 ps) has the same cause. The references of fabric_clk and tap_tck changed too, and their ends were
not traced.
