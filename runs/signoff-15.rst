signoff-15: the eight layouts from a clean clone, and the --release runs of releases 1.8 and 1.9
=================================================================================================

A clean clone of commit ``055cbc6`` outside the project's folder, with an empty build folder and an empty HOME, built
the eight layouts that ``make signoff`` builds from the committed files, in about 37 minutes: the chain from release
1.0 through revision B's ECO, the recovery, release 1.5 and release 1.8 in one serial make, the grade and release 1.7
in a second and release 1.9 in a third, after the patched sources were made once. Every layout came out byte for byte
as released:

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
   * - release 1.5 (spare cells)
     - ``afa55cc3b65d``
     - released
   * - release 1.7 (tall outline)
     - ``9b665d2b5e86``
     - released
   * - release 1.8 (revision D, wide outline)
     - ``db9f4e5f06ce``
     - runs revd-2 and revd-3
   * - release 1.9 (revision D, tall outline)
     - ``7f847ae368d8``
     - runs revd-2 and revd-3

The flow's changes since release 1.7 (the restitch walk, the hash files, the branch's stage cells and the pending
items' names) therefore leave every earlier layout as released. A first attempt ran the eight targets in one make
with two jobs. The stock flow's own stages then ran side by side inside each layout, and two floorplans started
before their synthesized database existed, so that attempt was stopped. ``make signoff`` builds its layouts one after
the other and is not affected.

Sign-off was not run again in the clone on the six earlier layouts, whose DEFs are those that runs signoff-14 and
revd-3 signed off. ``signoff run --release`` ran on commit ``055cbc6`` for both new configurations, each from a
worktree of the project's folder, side by side:

.. code-block:: text

   SIGNOFF PASS grimma_op_revd: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  record       19 of 19 items passed
   SIGNOFF PASS grimma_op_revd_tall: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       19 of 19 items passed

CI on the same code (``.ci/run`` on a clean clone of ``2297f3d``, empty HOME) passed in 19 min 57 s beside both
``--release`` runs and the three layout builds, against 11 min 18 s on ``04b231f`` beside one partial sign-off run.
