signoff-13: releases 1.0 to 1.6 from a clean clone, and release 1.6's --release
===============================================================================

``make signoff`` of commit ``cd56e05`` ran in a clean clone outside the project's folder, with an empty build folder
and an empty HOME, two sign-off runs at a time (``SIGNOFF_PARALLEL=2``). It took 146 min 23 s and ended with exit 0.
It built all seven layouts from the committed files:

.. list-table::
   :header-rows: 1

   * - layout
     - DEF sha256
     - as
   * - release 1.0
     - ``f42ec9f721fd``
     - released
   * - release 1.1 (revision B)
     - ``daf4ca6438b1``
     - released
   * - release 1.2 (recovery)
     - ``9c28182c5d89``
     - released
   * - release 1.3 (900 MHz grade)
     - ``d657e2aec3e8``
     - released
   * - release 1.4 (clock-branch ECO)
     - ``9fa9c670a7e3``
     - released
   * - release 1.5 (spare cells)
     - ``afa55cc3b65d``
     - released
   * - release 1.6 (revision C in metal)
     - ``c36ec7b645c1``
     - runs revc-4 and revc-5

Each sign-off run gave SIGNOFF PASS, with the lock check not applicable in a clone outside the project's folder:

.. code-block:: text

   SIGNOFF PASS grimma_op_900: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS grimma_op_revb_spares: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS grimma_op_revb: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS grimma_op_revc_metal: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS grimma_op: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS grimma_op_revb_recovery: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS grimma_op_revb_clock_branch: 30 passed; not applicable: lock, antenna, rebuilt, levels

Goals 4 of 4, 8 of 8, 15 of 15, 13 of 13, 19 of 19, 14 of 14 and 17 of 17 (releases 1.0 to 1.6); planted faults 13
of 13, 3 of 3 four times, 4 of 4 and 3 of 3; the record 18 of 18 in each. This is the first full run of releases 1.0
to 1.5 since their configurations took the ``ahb_hwdata[5]`` allowance from an included file (commit ``719981d``).
The project's checks passed on all seven layouts: the shift, BIST and both reset simulations, the layout figures
(listed misses printed as such: utilization and clock slew on releases 1.0 and 1.1, clock slew on release 1.2, the
two lead windows on release 1.4; releases 1.5 and 1.6 with no pending row, release 1.6 with its 21 spares in use),
release 1.6's revision simulation, the equivalence proofs of releases 1.1 to 1.6, the pin order of releases 1.1 to
1.6, the views (VIEWS PASS seven times), the LEF pins of releases 1.2 to 1.6, the floorplan check on the final
layouts of releases 1.4 to 1.6, and release 1.6's mask record (V1 to M5 changed).

``signoff run signoff/grimma_op_revc_metal.toml -j 8 --release`` on ``cd56e05``, in a worktree of the project's
folder with its build folder, gave SIGNOFF PASS with 31 checks in 23 min, the locked limits compared, while the clean
clone built its layouts beside it:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       15 of 15 items passed, 97 s
   PASS  goals        17 of 17 items passed, 0 s
   PASS  faults       3 of 3 items passed, 9 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS grimma_op_revc_metal: 31 passed; not applicable: antenna, rebuilt, levels

CI (``.ci/run`` in a clean clone with an empty HOME) passed on ``cd56e05`` in 13 min 56 s beside this run.
