revc-3: first metal-only ECO of revision C on release 1.5 (not signed off)
==========================================================================

``make revc-metal`` (``eco/revc_metal.mk``, ``eco/revc_metal.tcl``) rewires release 1.5's routed database (DEF
sha256 ``afa55cc3b65d``) as the plan of run revc-2 lists it (``eco/revc/metal_plan.tcl``): 20 spares leave their ties
and join revision C's nets, the spare flop ``spare_11_flop_0`` takes ``revc_error_next`` on its D and keeps its clock,
scan enable and chain, and three loads of old cells move to new nets. Only the nets whose pins changed lose their
wires and are routed again, with global routing limited to M2 to M5. ``make revc-metal-synth`` synthesizes revision C
with release 1.5's settings, which is the netlist that sign-off's equivalence check compares with.

The ECO's report (``build/revc_metal/flow/eco/revc_metal.rpt``):

.. code-block:: text

   nets routed again: 56 (35 had wires)
   cells added, removed, moved or resized: 0
   ends under 8 ps of hold slack: 0

The router ended with no violation, and the final stage's timing gives +95.1 ps of setup at SS and +7.8 ps of hold
at FF (the same worst ends as release 1.5). The final DEF's sha256 is ``7d960e2ad7a0``.

``signoff run signoff/grimma_op_revc_metal.toml --only frozen,structure,routing,drc,lvs,slack,electrical,equiv -j 8``
on that layout, with the draft configuration of commit ``fe34dec``:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 36 s
           fail listed: 1 [[allow]] names that match no finding: unread_input ahb_hwdata[5]
   FAIL  frozen       13 of 15 items passed, 81 s
           fail layer/V5: 1 changes: neighbor_wdata_out[118] (VIA56 new at 134.124 28.304)
           fail layer/M6: 1 changes: neighbor_wdata_out[118] (VIA56 new at 134.124 28.304)
   PASS  lvs          7 of 7 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  electrical   25 of 25 items passed, 239 s
   PASS  slack        84 of 84 items passed, 240 s
   PASS  routing      6 of 6 items passed, 247 s
   PASS  drc          3 of 3 items passed, 317 s

What this settles and what stays open:

- Sign-off's equivalence check pairs the spare flop with revision C's ``error_seen`` and passes. The project's own
  proof (``make revc-metal-equivalence``) gives no answer with the flop under its spare's name (INCONCLUSIVE, "no
  relation between the registers was found"). With the flop renamed to revision C's register name, it proved the
  netlist equal to revision C's RTL in 10 s, but sign-off then counted one cell added and one removed, against goals of
  0, and a change of the clock tree, so the rename was taken out again. The proof needs the pairing by another route.
- The detailed router, fixing a violation of its first pass, moved a wire of a net that the change does not touch
  (``neighbor_wdata_out[118]``) and added a via between M5 and M6 to it. The masks from M6 up must keep their shapes,
  so the router must not touch other nets, or not above M5.
- A try with the detailed router's top layer set to M5 made it take every existing wire above M5 for a fault: 10,503
  violations were left after 9 rounds, and rerouted pass-through nets left 14 hold ends under 8 ps. It was taken out
  again, and the stage, run once more, gave the same DEF as before (``7d960e2ad7a0``).
- ``ahb_hwdata[5]`` is read in revision C, so the allowance for it as an unread input, which the configurations share
  in ``signoff/grimma_op_common.toml``, matches nothing in release 1.6 and fails. The shared list must move into the
  configurations that need it. After this run it moved into ``signoff/grimma_op_status_reserved.toml``, which the
  configurations of releases 1.0 to 1.5 include and release 1.6's leaves out, and ``--only structure`` passed in all
  seven configurations on their layouts (release 1.6's on this run's layout).
- Not run yet: the remaining sign-off groups (bench, gatesim, power, IR, clocks and the rest), revision C's bench and
  the shift, BIST and reset simulations on the ECO's netlist, the short simulation of ``ID``, IDCODE and ``STATUS``
  bit 5 on it, the record of changed masks, the planted faults and the picture with the changed nets.
