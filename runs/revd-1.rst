revd-1: revision D's five mends and the tests that fail on revision C
=====================================================================

Revision D is revision C with the patches of ``eco/revd`` applied after revisions B's and C's to a copy in
``build/revd`` (``make revd-sources``). Each fault was first reproduced by a new test in the project's bench, written
from the interface document and the requirements, and run on revision C's RTL (``build/revc/rtl``) with revision D's
bench, then on revision D's RTL. Simulator runs use seed 1 and the rated clocks unless a test sets its own.

Faults, causes and mends
------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause in revision C
     - mend in revision D
   * - a fabric reset alone drops requests and releases and sends grants with slice bits 0
     - ``CONFIG.slice_id`` was reset with the register file, and the core uses it through a plain synchronizer
     - ``CONFIG`` is cleared only while a reset-less synchronizer of the core reset shows the core in reset, so only
       where a fabric reset meets a core reset (as at power-up)
   * - requests to free lines wait for ever behind a request held for a full set or tracker
     - the head of the request port could not issue while its set had replays queued
     - the head issues with a flag taken from the replay queue's waiting entries and P2 replays it behind them,
       armed to retry; the port waits only for room in the queue
   * - BIST copies take cleared results; a start runs without its fields after a reset of its source
     - the core reset cleared the fail flags and addresses while the receivers' synchronized done still showed them,
       and both sources reset the start fields while the core's synchronized request still showed the start
     - the core reset clears only done, and a run clears the results at the end of its w0 element, 129 cycles after
       done falls; the start fields load only as their request rises and have no reset; a start whose request falls
       before the core decides it is withdrawn
   * - a snoop or grant transfer at edge k+2 of a core reset is not counted
     - the event register feeding the Gray lanes was cleared by the core reset at that edge
     - the event register has no reset; every source is 0 from edge k+2 on
   * - the ready outputs rise for one cycle between March C- and the init sweep
     - ``quiesce_req`` fell at the edge at which ``reinit`` rose, one edge before the sweep flag
     - ``quiesce_req`` stays up through the reinit cycle

Tests on revision C and revision D
----------------------------------

.. list-table::
   :header-rows: 1

   * - test (run that holds it in sign-off)
     - revision C
     - revision D
   * - ``fabric_reset_traffic`` (resets)
     - BENCH FAIL, 10 errors, on seeds 0 to 9
     - BENCH PASS, 250 of 250 requests granted in case a
   * - ``progress`` (full)
     - BENCH FAIL: every request behind the full set or tracker not granted in 2,000 cycles
     - BENCH PASS: the four requests granted 7 to 11 cycles after they are sent
   * - ``bist_resets`` (its own run, 252,679 cycles)
     - BENCH FAIL, 57 errors
     - BENCH PASS
   * - ``reset_counts`` (resets)
     - BENCH FAIL, 20 of 20 resets one short
     - BENCH PASS, a transfer at edge k+2 in 20 of 20 resets
   * - ``bist_ready`` (bist)
     - BENCH FAIL, 2 errors
     - BENCH PASS, ready outputs low for 908 cycles in one stretch

Excerpts of the failures on revision C:

.. code-block:: text

   case a: 180 of 250 accepted requests not granted
   case a: stream through a fabric reset: PROTOCOL_ERRORS 172, expected 0
   case b: the WRITE behind the released LOCK was not granted
   grant carries slice bits 0, slice id is 3
   full set: host 1's request for line 00001c44114 not granted in 2000 cycles
   core reset falling -4 cycles from the end of March C-: BIST_FAIL and BIST_ADDR read flags 0000000000, neither
     the last run's flags 0000000001, address 45 in macro 0 nor this run's flags 1000000000, address 29 in macro 9
   core reset falling 12 cycles from the end of March C-: BIST_STATUS reads flags 0000000000, neither the last
     run's ... nor this run's ...
   TAP reset 1.1 core cycles after Update-DR: the start ran, STATUS 0000000c, BIST_FAIL and BIST_ADDR read flags
     0000000000, expected flags 0001000000, address 87 in macro 6
   start from AHB-Lite: 3 transfers accepted 779 cycles after the ready outputs fell for the start, before the end
     of the init sweep at 908 cycles (low stretches 2)
   core reset 0, a transfer at edge k+2: GRANTS 37, expected 38

The bench also reads unknown ``ahb_hrdata`` and ``tap_tdo`` bits as errors, which the earlier bench read as 0. The
full set check of ``test=full`` follows the new port rule, so ``REPLAYS`` reads 2 there (the follower is counted).

Sign-off's design check allows twelve bench runs and no parameter override. The first CI run of revision D
(commit ``e8b034f``) failed it with seventeen runs and the bench's ``TRACKER_DEPTH`` override, so the new tests joined
the runs of their kind (table above), ``errors`` joined ``basic`` and ``bist_resets`` took the freed run. With the
override gone the bench runs at the slice's own depth of 48. Runs at depth 16 were made once outside the project with
the override: every run passed on revision D but ``contention``, which fails alike on revision C because the bench
assumes at least 18 tracker entries.

Mutants of the new logic
------------------------

Sign-off's mutant check draws its mutants over all modules and cannot be aimed at revision D's lines, so 36 mutants of
exactly those lines were made by hand in a copy of revision D's RTL (one change each: a reset or a term of revision C
put back, a condition inverted or dropped, the flag forced, the results' clear moved, the fields loaded at another
moment) and run through the bench in the simulator. On the bench of commit ``758e6da`` 23 were caught and 13 survived.
Seven survivors were gaps in the tests, and four checks written from the interface document now catch them:

.. list-table::
   :header-rows: 1

   * - mutants
     - new check (run)
   * - CONFIG's core-reset synchronizer fed from the reset-or-sweep status
     - fabric resets at the bound after a core reset's release, inside and after the sweep (resets)
   * - the replay queue's set compare on valid entries, not only waiting ones
     - a write accepted just after the release that retries a replay of its set is not replayed (full)
   * - the results' clear at the end of element 1, or as the first compare lands
     - two stuck cells in macro 5's model, of which March C- must report the first failing address (bist)
   * - the start fields loaded while a start waits, not as its request rises (AHB-Lite and TAP, three mutants)
     - two starts with different fields from one source during a long core reset: the first runs with its own
       fields, the second is refused as busy (bist)

Six survive. Five are equivalent at the ports, each argued from the RTL and each giving a port trace identical to the
unmutated RTL's in all twelve runs: the reset put back on the request lane of the event register (the ready outputs
are already low whenever that reset could act), the results' clear one cycle earlier inside w0 (no compare lands in
w0), and the AHB-Lite fields' reset or gate put back and the TAP fields' reset put back (fields read after the
request's drop never run, because the core withdraws such a start). The sixth drops the follower's immediate retry
when it has a shortage of its own: it only saves an issue slot for a retry that must miss, so three writes to other
sets were granted one cycle earlier in a purpose-made case, which no rule of the interface can tell apart, since
the latency bound holds only for uncontended requests.

With the four checks the ``bist`` run takes 122,415 core cycles, and its watchdog was raised to 200,000.

Models
------

Both Murphi models encoded the old port rule. With the new one, ``make model`` passes: ``pipeline`` 3,901,878 states,
``messages`` 13,781,032 states, no error (run in the project on this revision). With the port hold removed but
without a follower's replay behind the older entries, both report a grant out of order.

Not checked
-----------

- The progress condition of the interface document (at most three requests waiting in the replay queue, no host that
  waits on itself) is sufficient, not necessary, and the bench's random traffic within it spaces requests with sharers
  so that the reference model stays exact.
- ``BIST_STATUS`` can still show cleared results with a ``tap_tck`` period above 64 ``core_clk`` periods after a TAP
  reset, or above 88 at the end of a run (analysis, interface document section *TAP reset*).
- A fabric reset shorter than one ``core_clk`` period can be missed by a slow core, which may then answer a start
  written after the reset with the withdrawn start's run (seen at a 40 ns ``core_clk``; interface document section
  *Fabric reset*).
- ``ID`` and the IDCODE keep revision C's version 3, since revision D changes no register and no feature.
