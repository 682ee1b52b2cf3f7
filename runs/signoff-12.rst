signoff-12: releases 1.0 to 1.5 from a clean clone, and release 1.5's --release
===============================================================================

``make signoff`` of commit ``807d267`` ran in a clean clone outside the project's folder, with an empty build folder
and an empty HOME, two sign-off runs at a time (``SIGNOFF_PARALLEL=2``). It took 137 min 17 s and ended with exit 0.
It built all six layouts from the committed files:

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
     - run spares-3

Each sign-off run gave SIGNOFF PASS, with the lock check not applicable in a clone outside the project's folder:

.. code-block:: text

   SIGNOFF PASS grimma_op_900: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS grimma_op_revb_spares: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS grimma_op_revb: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS grimma_op: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS grimma_op_revb_recovery: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS grimma_op_revb_clock_branch: 30 passed; not applicable: lock, antenna, rebuilt, levels

Goals 4 of 4, 8 of 8, 15 of 15, 13 of 13, 19 of 19 and 14 of 14 (releases 1.0 to 1.5); planted faults 13 of 13, 3 of
3 four times and 4 of 4; the record 18 of 18 in each. The project's checks passed on all six layouts: the shift, BIST
and both reset simulations, the layout figures (listed misses printed as such: utilization and clock slew on releases
1.0 and 1.1, clock slew on release 1.2, the two lead windows on release 1.4; release 1.5 with no pending row), the
equivalence proofs of releases 1.1 to 1.5, the pin order of releases 1.1 to 1.5, the views (VIEWS PASS six times),
the LEF pins of releases 1.2 to 1.5, and the floorplan check on the final layouts of releases 1.4 and 1.5.

``signoff run signoff/grimma_op_revb_spares.toml -j 8 --release`` on ``807d267``, in a worktree of the project's
folder with its build folder, gave SIGNOFF PASS with 31 checks in 30 min 15 s, the locked limits compared:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       4 of 4 items passed, 180 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS grimma_op_revb_spares: 31 passed; not applicable: antenna, rebuilt, levels

CI (``.ci/run`` in a clean clone with an empty HOME) passed on ``fadaab3`` in 11 min 43 s beside release 1.5's
``--record`` run, and on ``fe34dec``, with revision C's bench added, in 17 min 41 s beside this run.
