signoff-8: the three releases from one clean build
==================================================

Release 1.2 is revision B after area and power recovery (run recovery-1), commit ``bb7b470``. This run checks that
one ``make signoff`` builds and signs off all three releases from the committed files alone.

Run
---

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit ``3c31d97`` (the last commit before ``bb7b470``
that changes anything a build reads), beside the project's usual folder so that the locked limits were compared,
with an empty build folder and an empty HOME, on 4 threads for the flow and 8 for sign-off: 112 min 59 s, exit 0,
while other runs of this session shared the machine. The clean build of the three layouts took under 20 minutes of
it (release 1.0's flow 134 s, revision B's synthesis, difference, ECO and final stage 99 s, the recovery's ECO 497 s
and final stage 20 s, with the recovery's routed timing and plan before it); the rest is the three sign-off runs, the
project's checks and the views.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - DEF sha256
     - against
   * - release 1.0
     - ``f42ec9f721fd``
     - byte for byte signoff-5, signoff-6 and signoff-7
   * - release 1.1, revision B's ECO on it
     - ``daf4ca6438b1``
     - byte for byte eco-1 and signoff-7
   * - release 1.2, the recovery on revision B
     - ``9c28182c5d89``
     - byte for byte recovery-1 (the ECO's report is the same line for line: 2,320 removed, 738 resized, 14 added)

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - sign-off
     - project checks
     - other
   * - ``grimma_op`` (release 1.0)
     - SIGNOFF PASS, 29 checks
     - pass; utilization 50.58% the listed miss
     - VIEWS PASS
   * - ``grimma_op_revb`` (release 1.1)
     - SIGNOFF PASS, 30 checks
     - pass; utilization 50.59% the listed miss
     - equivalence proved, pin order as released, VIEWS PASS
   * - ``grimma_op_revb_recovery`` (release 1.2)
     - SIGNOFF PASS, 30 checks (goals 15 of 15, faults 3 of 3)
     - pass with no pending row; utilization 49.44% against the ceiling
     - equivalence proved, pin order as released, VIEWS PASS, LEF size and 1,069 pins as release 1.1's

The record that the run wrote into the clone's ``runs/signoff.csv`` left the 32 rows of releases 1.0 and 1.1 as they
were and added 16 rows for release 1.2 equal, line for line, to those of run recovery-1 that ``bb7b470`` commits. The
``--release`` run of release 1.2 on ``bb7b470`` is in run recovery-1 (SIGNOFF PASS, 31 checks, record 18 of 18).
