signoff-11: the five layouts from one clean build, and release 1.4
==================================================================

Release 1.4 is commit ``1acc9da``, which records run clock-3's figures: release 1.2 with its register-file clock
branch rebuilt for its edges (runs clock-1 to clock-3). This run checks that one ``make signoff`` builds and signs off
all five layouts from the committed files alone, and records the release.

Run
---

``make signoff`` from a clean clone of ``1acc9da`` with an empty build folder and an empty HOME, on 4 threads for the
flow and 8 for each sign-off run, two sign-off runs at a time (``SIGNOFF_PARALLEL=2``): 139 min 36 s, exit 0, while
the release run below and CI shared the machine for its first hour. The clone stood outside the project's usual
folder, so sign-off had no locked limits to compare there (its lock check was not applicable); run clock-3 and the
release run in the project's own folder compared them (3 of 3 items). Without ``--record`` each run's record check
compared its figures with the committed ones (18 of 18 in all five).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - DEF sha256
     - against
   * - release 1.0
     - ``f42ec9f721fd``
     - byte for byte signoff-6 to signoff-10
   * - release 1.1, revision B's ECO on it
     - ``daf4ca6438b1``
     - byte for byte signoff-7 to signoff-10
   * - release 1.2, the recovery on revision B
     - ``9c28182c5d89``
     - byte for byte recovery-1 and signoff-8 to signoff-10
   * - release 1.3, the 900 MHz grade
     - ``d657e2aec3e8``
     - byte for byte speed-7 and signoff-10
   * - release 1.4, the clock-branch ECO on release 1.2
     - ``9fa9c670a7e3``
     - byte for byte clock-2 and clock-3

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - sign-off
     - project checks
     - other
   * - ``grimma_op`` (release 1.0)
     - SIGNOFF PASS, 29 checks (goals 4 of 4, faults 13 of 13, record 18 of 18)
     - pass; utilization 50.58% and clock slew 108.0 ps the listed misses
     - VIEWS PASS
   * - ``grimma_op_revb`` (release 1.1)
     - SIGNOFF PASS, 30 checks (goals 8 of 8, faults 3 of 3)
     - pass; utilization 50.59% and clock slew 108.0 ps the listed misses
     - equivalence proved, pin order as released, VIEWS PASS
   * - ``grimma_op_revb_recovery`` (release 1.2)
     - SIGNOFF PASS, 30 checks (goals 15 of 15, faults 3 of 3)
     - pass; utilization judged with no pending row (49.44%), clock slew 108.0 ps the listed miss
     - equivalence proved, pin order as released, VIEWS PASS, LEF pins as release 1.1's
   * - ``grimma_op_900`` (release 1.3)
     - SIGNOFF PASS, 30 checks (goals 13 of 13, faults 3 of 3)
     - pass, no listed miss (clock slew 57.9 ps)
     - equivalence proved, pin order as released, VIEWS PASS, LEF pins as release 1.2's
   * - ``grimma_op_revb_clock_branch`` (release 1.4)
     - SIGNOFF PASS, 30 checks (goals 19 of 19, faults 3 of 3)
     - pass; clock slew (55.3 ps) and utilization (49.45%) judged with no pending row; lead windows at SS (-4.5 ps) and FF (-1.2 ps) the listed misses
     - equivalence proved, pin order as released, VIEWS PASS, LEF pins as release 1.2's

Release run
-----------

``signoff run signoff/grimma_op_revb_clock_branch.toml --release -j 8`` on ``1acc9da`` in the project's folder,
with its layouts built from that commit's files (DEF sha256 ``9fa9c670a7e3``): SIGNOFF PASS, 31 checks (lock 3 of 3,
goals 19 of 19, faults 3 of 3, record 18 of 18), 27 min.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        19 of 19 items passed, 0 s
   PASS  faults       3 of 3 items passed, 192 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS grimma_op_revb_clock_branch: 31 passed; not applicable: antenna, rebuilt, levels

CI (``.ci/run`` on a clean clone of ``8370555``, empty HOME) passed in 16 min 28 s while two sign-off runs of this
build shared the machine.
