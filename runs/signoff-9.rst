signoff-9: the four releases from one clean build, and release 1.3
==================================================================

Release 1.3 is the 900 MHz grade of revision B (runs speed-1 to speed-5), commit ``1fe9df6``, which adds the grade's
recorded figures to the commit whose layout run speed-5 signed off. This run checks that one ``make signoff`` builds
and signs off all four releases from the committed files alone, and runs ``--release`` on the grade.

Run
---

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``1fe9df6`` with an empty build folder and an empty
HOME, on 4 threads for the flow and 8 for sign-off: 138 min 3 s, exit 0, while other runs of this session shared the
machine. The clone stood outside the project's usual folder, so sign-off had no locked limits to compare there (its
lock check was not applicable); run speed-5 and the release run in the project's own folder compared them (3 of 3
items). The four layouts were built in the first 25 minutes; the rest is the four sign-off runs, the project's
checks and the views.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - DEF sha256
     - against
   * - release 1.0
     - ``f42ec9f721fd``
     - byte for byte signoff-6 to signoff-8
   * - release 1.1, revision B's ECO on it
     - ``daf4ca6438b1``
     - byte for byte signoff-7 and signoff-8
   * - release 1.2, the recovery on revision B
     - ``9c28182c5d89``
     - byte for byte recovery-1 and signoff-8
   * - release 1.3, the 900 MHz grade
     - ``a61c6320a4fe``
     - byte for byte speed-5

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - sign-off
     - project checks
     - other
   * - ``grimma_op`` (release 1.0)
     - SIGNOFF PASS, 28 checks
     - pass; utilization 50.58% the listed miss
     - VIEWS PASS
   * - ``grimma_op_revb`` (release 1.1)
     - SIGNOFF PASS, 29 checks
     - pass; utilization 50.59% the listed miss
     - equivalence proved, pin order as released, VIEWS PASS
   * - ``grimma_op_revb_recovery`` (release 1.2)
     - SIGNOFF PASS, 29 checks
     - pass with no pending row
     - equivalence proved, pin order as released, VIEWS PASS, LEF size and 1,069 pins as release 1.1's
   * - ``grimma_op_900`` (release 1.3)
     - SIGNOFF PASS, 29 checks (goals 13 of 13, faults 3 of 3)
     - pass with no pending row; skew 29.9 ps at SS, utilization 49.25%, BIST at 1.111 ns
     - equivalence proved, pin order as released, VIEWS PASS, LEF size and 1,069 pins as release 1.2's

Each configuration counts one check fewer than in its own earlier runs because the lock was not applicable in the
clone. The record that the run wrote into the clone's ``runs/signoff.csv`` is the committed file byte for byte, the
16 rows of release 1.3 included.

Release run
-----------

``signoff run signoff/grimma_op_900.toml --release`` on ``1fe9df6``, in the clean clone once its layouts were built:
SIGNOFF PASS, 30 checks (lock not applicable there), record 18 of 18 against ``runs/signoff.csv``. The same command
in the project's own folder, whose build of the grade is the same layout byte for byte, gave SIGNOFF PASS with 31
checks, the lock compared (3 of 3). Later commits touch only documents, the pending list and the layout figures'
clock-slew item.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS grimma_op_900: 30 passed; not applicable: lock, antenna, rebuilt, levels

Not run or not checked
----------------------

The clock-slew item of the layout figures did not exist at ``1fe9df6``, so this run did not judge it. Run on the four
final layouts afterwards, it fails on each (135.1 ps in release 1.3, 108.0 ps in releases 1.0 to 1.2, against 60 ps),
and it is on the pending list. Nothing at chip level was run.
