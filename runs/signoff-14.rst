signoff-14: releases 1.0 to 1.7 from a clean clone, and release 1.7's --release
===============================================================================

``make signoff`` of commit ``b939274`` ran in a clean clone outside the project's folder, with an empty build folder
and an empty HOME, four sign-off runs at a time (``SIGNOFF_PARALLEL=4``). The clone built all eight layouts from the
committed files in about 27 minutes, every one byte for byte as released:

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
     - released
   * - release 1.7 (tall outline)
     - ``9b665d2b5e86``
     - runs tall-2 and tall-3

Four sign-off runs at a time did not fit in the machine's 47 GB: the kernel's out-of-memory killer ended five of
them (grade, revision B, release 1.5, release 1.6 and release 1.7), and that ``make signoff`` was stopped. The same
clone then ran the eight sign-off runs again, two at a time (``make -k -j2 signoff-run-...``), and the eight parts'
project checks one after the other beside them (``make signoff-checks-PART``), on the layouts already built. Every
stage's hash was unchanged, so nothing was built again.

Project checks, every part exit 0 (listed misses printed as such, as in run signoff-13):

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - release 1.0
     - layout figures pass with 2 listed misses (utilization 50.58%, clock slew 108.0 ps), VIEWS PASS
   * - release 1.1
     - 2 listed misses (utilization 50.59%, clock slew 108.0 ps), proof, pin order, VIEWS PASS
   * - release 1.2
     - 1 listed miss (clock slew 108.0 ps), proof, pin order, VIEWS PASS, LEF pins
   * - release 1.3
     - every check passes, proof, pin order, VIEWS PASS, LEF pins
   * - release 1.4
     - 2 listed misses (lead windows at SS and FF), proof, pin order, VIEWS PASS, LEF pins, floorplan check
   * - release 1.5
     - every check passes, proof, pin order, VIEWS PASS, LEF pins, floorplan check
   * - release 1.6
     - every check passes (the revision simulation included), proof, pin order, VIEWS PASS, LEF pins, floorplan
       check, mask record
   * - release 1.7
     - every check passes (the revision simulation included), proof, pin order as ``doc/pin_order_tall.csv``,
       VIEWS PASS, floorplan check against the tall outline, drop at the eight bump phases (IR PHASES PASS), feed
       points as the final layout's

Sign-off runs, with the lock check not applicable in a clone outside the project's folder:

.. code-block:: text

   SIGNOFF PASS grimma_op: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS grimma_op_900: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS grimma_op_revb: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS grimma_op_revb_clock_branch: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS grimma_op_revb_recovery: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS grimma_op_revb_spares: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS grimma_op_revc_metal: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS grimma_op_revc_tall: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The eight sign-off runs took 106 min two at a time, the project checks under an hour beside them.

``signoff run signoff/grimma_op_revc_tall.toml --release`` on ``b939274``, in a worktree of the project's folder with
the lock at hand and the build folder of runs tall-2 and tall-3 (the same DEF, ``9b665d2b5e86``): SIGNOFF PASS, 30
checks, lock 3 of 3, goals 14 of 14, faults 3 of 3, record 18 of 18.

What went wrong and was not repeated: ``SIGNOFF_PARALLEL=4`` needs more memory than the machine has, since each run
peaks at about 13 GB with its eight workers. ``make signoff`` keeps its default of two.
