signoff-7: release 1.1 (revision B)
====================================

Release 1.1 is revision B: release 1.0 with the event counters' restart handshake and IDCODE version 2, made as a
functional ECO on release 1.0's routed layout (run eco-1). Release 1.1 is commit ``8853b14``.

Runs
----

1. ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit ``8e6190f``, beside the project's usual folder so
   that the locked limits were compared, with an empty build folder and an empty HOME: 64 min 19 s on 8 threads. It
   built release 1.0's layout from synthesis (DEF sha256 ``f42ec9f721fd``, byte for byte that of signoff-5 and
   signoff-6), ran sign-off, the project's checks and the views on it, then revision B's patched sources, synthesis
   and ECO on the release's routed database (DEF sha256 ``daf4ca6438b1``, byte for byte that of run eco-1), and
   sign-off, the project's checks, the equivalence proof, the pin order check and the views on the ECO's layout.
2. The 16 figures that record wrote for ``grimma_op_revb`` were committed as ``8853b14`` (release 1.0's rows came out
   unchanged); the commit changes nothing else that a run reads but the reason text of the pending list's one row.
3. In the same folder, moved to ``8853b14``: ``signoff run signoff/grimma_op_revb.toml --release`` and, beside it,
   ``signoff run signoff/grimma_op.toml --release``, 7 threads each.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - release 1.0 (``grimma_op``)
     - revision B (``grimma_op_revb``)
   * - sign-off with ``--record``
     - SIGNOFF PASS, 29 passed; N/A frozen, antenna, rebuilt, levels, record
     - SIGNOFF PASS, 30 passed; N/A antenna, rebuilt, levels, record
   * - planted faults
     - 13 of 13 caught
     - 3 of 3 caught
   * - ``make checks``: scan shift through 16 chains, BIST, four-state reset, layout figures
     - pass; utilization 50.58% is the listed miss
     - pass; utilization 50.59% is the listed miss
   * - equivalence of the final netlist (project's proof)
     - (the placed netlist, in CI)
     - ``make revb-equivalence``: proved in 14 s
   * - pin order of the routed layout
     - (``make check-floorplan``, in CI)
     - as ``doc/pin_order.csv``
   * - views, each read back
     - VIEWS PASS (``port_timing.txt`` sha256 ``1be554b1e771``, as in signoff-6)
     - VIEWS PASS (``build/revb/views``, ``port_timing.txt`` sha256 ``f5add343344a``)
   * - ``--release`` on ``8853b14``
     - SIGNOFF PASS, 30 passed (record 18 of 18); N/A frozen, antenna, rebuilt, levels; 27 min
     - SIGNOFF PASS, 31 passed (record 18 of 18); N/A antenna, rebuilt, levels; 28 min

Figures of release 1.1
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (sign-off's count), placed cells, cell area, macro area
     - 32,451; 39,998; 5,986.5 um2; 2,715 um2
   * - ECO against release 1.0 (frozen check)
     - 44 cells added, 12 removed, 0 resized, 0 moved, 107 nets rerouted; goals at most 86, 24, 0 and 352
   * - die, utilization (specification's definition), core density
     - 165.888 x 103.68 um (17,199 um2), 50.59% (listed miss), 54.9%
   * - setup slack at SS: func, capture, bist / shift
     - +49.2 ps / +1,248.4 ps
   * - hold slack at FF, every mode (at SS)
     - +12.6 ps (+29.7 ps)
   * - sign-off's clock skew, port skew, mean latency, slew at SS
     - 17.0 ps, 10.6 ps, 237.6 ps, 28.1 ps
   * - skew groups at SS / FF (project check)
     - ``core_clk`` registers 19.2 / 16.4 ps, register files 48.2 to 50.9 / 18.3 to 30.6 ps ahead, ``fabric_clk``
       16.4 / 8.7 ps, TCK 2.6 / 5.0 ps
   * - ``scan_en`` reach at SS / FF
     - 930.1 / 421.4 ps to 7,180 pins, window 2,000 ps
   * - chains
     - 16 of 445 to 446 flops, 1 lockup latch, 7,125 scan flops
   * - power of the workload, static IR drop
     - 69.1 mW (logic 7.36, clock 2.39, register files 59.35), 2.15% on VDD (estimates)
   * - router, DRC, LVS
     - 0, 0, pass
   * - bench, coverage, mutants
     - 1000 operations and 1000 grants per 1000 cycles, 6 cycles latency; 99.05% lines, 99.40% branches; 30 of 30 and
       20 of 20

Release 1.0's figures in the same run equal those of signoff-6. Both sets side by side, by mode and corner, are in
run eco-1.

Report lines
------------

From ``make signoff``::

    PASS  frozen       7 of 7 items passed, 115 s
    PASS  slack        84 of 84 items passed, 245 s
    PASS  equiv        6 of 6 items passed, 372 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 192 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS grimma_op_revb: 30 passed; not applicable: antenna, rebuilt, levels, record
    FAIL utilization: 50.59% of the 17199 um2 die (cells 5987 um2, macros 2715 um2), routed, target at most 50% and
        above 49.74%, which is 50% of the next smaller outline of 165.456 x 103.410 um (listed miss, see the pending
        list)
    PASS scan_en reach ss: 930.1 ps to the last of 7180 of 7180 pins, window 2000 ps
    PASS pin order of build/revb/flow/final/grimma_op.def: as doc/pin_order.csv
    VIEWS PASS

From ``signoff run signoff/grimma_op_revb.toml --release`` on ``8853b14``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 179 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 187 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS grimma_op_revb: 31 passed; not applicable: antenna, rebuilt, levels

From ``signoff run signoff/grimma_op.toml --release`` on ``8853b14``::

    PASS  faults       13 of 13 items passed, 202 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS grimma_op: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The pending list's one row (utilization) is a project row, which sign-off does not judge; the project's layout figures
check prints it as a listed miss.

What is still open
------------------

The routed utilization is 50.59% of the die against the specification's 50% (pending list; the outline and the
frozen placement can't change). The cell count stays at 32,451 synthesized against the plan's 48,000, with nothing
added. The register files have no layout, so LVS takes them as black boxes, and their typical-only views make every
macro timing figure, the power and the IR drop estimates. Nothing at chip level was run.
