signoff-10: the four releases from one clean build, and release 1.3 again
=========================================================================

Release 1.3 is now commit ``408e8d5``, which records run speed-7's figures: the 900 MHz grade with its clock trees sized
for their edges (runs speed-6 and speed-7). The first recording of release 1.3 at ``1fe9df6`` (runs speed-5 and
signoff-9) is superseded, because its layout missed the clock slew at every pin of the trees. This run checks that
one ``make signoff`` builds and signs off all four releases from the committed files alone.

Run
---

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``408e8d5`` with an empty build folder and an empty
HOME, on 4 threads for the flow and 8 for sign-off: 144 min 39 s, exit 0, while the release run below and CI shared
the machine. The clone stood outside the project's usual folder, so sign-off had no locked limits to compare there
(its lock check was not applicable); run speed-7 and the release run in the project's own folder compared them
(3 of 3 items).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - DEF sha256
     - against
   * - release 1.0
     - ``f42ec9f721fd``
     - byte for byte signoff-6 to signoff-9
   * - release 1.1, revision B's ECO on it
     - ``daf4ca6438b1``
     - byte for byte signoff-7 to signoff-9
   * - release 1.2, the recovery on revision B
     - ``9c28182c5d89``
     - byte for byte recovery-1, signoff-8 and signoff-9
   * - release 1.3, the 900 MHz grade
     - ``d657e2aec3e8``
     - byte for byte speed-7

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - sign-off
     - project checks
     - other
   * - ``grimma_op`` (release 1.0)
     - SIGNOFF PASS, 28 checks (goals 4 of 4, faults 13 of 13)
     - pass; utilization 50.58% and clock slew 108.0 ps the listed misses
     - VIEWS PASS
   * - ``grimma_op_revb`` (release 1.1)
     - SIGNOFF PASS, 29 checks (goals 8 of 8, faults 3 of 3)
     - pass; utilization 50.59% and clock slew 108.0 ps the listed misses
     - equivalence proved, pin order as released, VIEWS PASS
   * - ``grimma_op_revb_recovery`` (release 1.2)
     - SIGNOFF PASS, 29 checks (goals 15 of 15, faults 3 of 3)
     - pass; utilization judged with no pending row (49.44%), clock slew 108.0 ps the listed miss
     - equivalence proved, pin order as released, VIEWS PASS, LEF size and 1,069 pins as release 1.1's
   * - ``grimma_op_900`` (release 1.3)
     - SIGNOFF PASS, 29 checks (goals 13 of 13, faults 3 of 3)
     - pass with no pending row; clock slew 57.9 ps, skew 24.9 ps at SS, lead 50.4 to 54.6 ps, BIST at 1.111 ns
     - equivalence proved, pin order as released, VIEWS PASS, LEF size and 1,069 pins as release 1.2's

Each configuration counts one check fewer than in its own earlier runs because the lock was not applicable in the
clone. The record that the run wrote into the clone's ``runs/signoff.csv`` is the committed file byte for byte, the
16 rows of release 1.3 included.

Release run
-----------

``signoff run signoff/grimma_op_900.toml -j 8 --release --out build/signoff/release_900`` on ``408e8d5`` in the
project's own folder, whose build of the grade is the same layout byte for byte: SIGNOFF PASS, 31 checks, the lock
compared (3 of 3), record 18 of 18 against ``runs/signoff.csv`` (27 min 26 s).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       3 of 3 items passed, 170 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS grimma_op_900: 31 passed; not applicable: antenna, rebuilt, levels

Later commits
-------------

Commit ``4eaa2c4`` moved the register-file branch's root, clock and grouping into procedures that both
branches share (``flow/post_cts.tcl``). The tree stage ran again for release 1.0 and for the grade, each in a copy of
its folder, and wrote the same tree database as before, so the later stages were not redone and the DEFs stayed
``f42ec9f721fd`` and ``d657e2aec3e8``. The other commits after ``408e8d5`` change documents and run records only.

Not run or not checked
----------------------

Releases 1.0 to 1.2 keep the clock slew miss at their register-file branch (108.0 ps against 60 ps), on the pending
list, since their layouts may not change. Nothing at chip level was run.
