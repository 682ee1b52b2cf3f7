spares-2: first sign-off of release 1.5, short of 5 ps of hold at FF
====================================================================

``signoff run signoff/grimma_op_revb_spares.toml -j 8`` judged layout 5 of run spares-1 (DEF sha256
``49d55c2bda75``) with the configuration of commit ``2132f25``, before its planted faults were added, and without
``--record``. It took 25 min. Every check passed except the record, which needs a first ``--record`` run:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  slack        84 of 84 items passed, 417 s
   PASS  ir           2 of 2 items passed, 776 s
   PASS  clocks       44 of 44 items passed, 1490 s
   PASS  goals        14 of 14 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL grimma_op_revb_spares (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its figures: setup +95.6 ps at SS in func, capture and BIST, +1,251.2 ps in shift; hold +4.6 ps at FF, +12.4 ps at
TT, +22.0 ps at SS; 5,792.4 um2 of cells; 69.10 mW (clock 2.71 mW); static drop 2.13% on VDD; clock skew 23.3 ps,
port skew 11.4 ps, clock slew at the register pins 23.4 ps. The structure check took the spare gates, whose outputs
are open, without an allowance.

The hold at FF met the specification's 10 ps uncertainty but not release 1.5's floor of +5 ps. The worst end is
``neighbor_wdata_in[150]`` into ``u_passthrough.data_out[150]``, a port path that sign-off times from the registers'
mean arrival; the flow's own routed timing gave this layout +6.3 ps, 1.7 ps more. The routed ECO, which gave a delay
cell only to ends under 3 ps, found none. Its threshold is now 8 ps for release 1.5 (``SPARES_ROUTED_HOLD_PS`` in
``flow/spares.mk``), and the next layout (run spares-3) got one ``HB1xp67``, before that end (6.8 ps on the ECO's own
timing).

Four planted faults were then run alone (``--only faults``): the island, lead and chain faults failed their checks
as planned, and the open input's build found no tie net, because the fault script looked for the tie nets by the
names of their cells. It now finds them by their drivers, and all four pass (``--only faults``: 4 of 4).
