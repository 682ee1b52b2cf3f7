revc-1: revision C's bench and the mutants of its new logic
===========================================================

Revision C is revision B with ``STATUS.error_seen`` and version 3 in ``ID`` and the IDCODE, as the patches of
``eco/revc`` applied after revision B's to a copy in ``build/revc`` (``make revc-sources``; specification, section
*Revisions*). The bench gains the test ``error_seen``, written from the interface document's section *Error summary*,
which the ``regs`` run also runs at its end, since the bench list already holds twelve runs. It checks the ``ID`` and
IDCODE values, the bit set by an injected lock-table parity error, a port parity error and a protocol error, two
protocol errors in consecutive core cycles started from each of four core edges, a clear by a write of one, a write of
zero and writes to other registers that keep it, a set and a clear in the same cycle (a sweep of the clear one fabric
cycle at a time, compared with the counter's own rule that events meeting a clear are kept), a fabric reset that
clears it and a core reset that does not, and an access in the first cycle after each reset.

On revision C, ``signoff run signoff/grimma_op_revc_metal.toml --only design,bench -j 2`` gave design 14 of 14 and
bench 17 of 17 (all twelve runs), in 3 min. The same bench on revision B's RTL fails the runs ``error_seen``,
``regs``, ``tap`` and ``resets`` (BENCH FAIL), for example:

.. code-block:: text

   ID of revision C: read 47520001
   IDCODE of revision C reads 24752001
   STATUS reads 00000000 after a protocol error, expected 00000020
   after an injected lock-table parity error: STATUS.error_seen reads 0, expected 1
   STATUS.error_seen reads 0 after a clear 3 cycles after a protocol error, the counter 1

The checks that expect the bit at 0 (after a fabric reset, in the first cycle after it, after clean traffic) cannot
fail on revision B, whose bit is always 0; the mutants below show that they act.

Sign-off's mutants check draws its mutants over all modules and cannot be aimed at the new logic, so 18 mutants of
that logic were made by hand in a copy of revision C's RTL and each was run through the ``error_seen``, ``regs``,
``tap``, ``resets`` and ``errors`` runs in the simulator (a script in the build folder, not in the project). Every
mutant was caught:

.. list-table::
   :header-rows: 1

   * - mutants
     - caught by
   * - set without the counters; from the protocol counter only; from the parity counter only; from the replay
       counter; from the snoop counter; from one lane of the increment only
     - ``error_seen``, ``regs``
   * - clear without ``hwdata[5]``; on ``hwdata[4]``; without the ``STATUS`` decode; on the ``BIST_CTRL`` decode;
       without ``write_enable``; clear winning over set
     - ``error_seen``, ``regs``
   * - reset not clearing; reset value 1; read on bit 6; read stuck at 0
     - ``error_seen``, ``regs``
   * - ``ID`` bit 1 left at revision B's; IDCODE version left at 2
     - ``error_seen``, ``regs``, ``resets``, and ``tap`` for the IDCODE

The mutant that took one lane of the increment only survived the first version of the test. The test of two errors
in consecutive core cycles from each of four core edges was added for it and catches it at the second edge.

Not run here: sign-off's coverage and mutants checks on revision C, and anything on a netlist or layout. Release 1.6,
the metal-only ECO on release 1.5, is not built.
