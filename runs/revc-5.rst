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
Their slacks moved by +0.1 and +0.8 ps; the cause of the shift was not traced.

The three planted faults of the configuration each failed the check that they aim at: the spare flop's D left on its
tie (``STATUS reads 00000000 after a port parity error``), the IDCODE bit left as revision B's (``IDCODE reads
24752001``) and chain 9 cut at its first flop (``chain 9: scan_out``).
