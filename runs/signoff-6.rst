signoff-6: release 1.0
======================

Release 1.0 is commit ``7f51cc7``. From a clean clone of that commit, beside the project's usual folder so that the
locked limits were compared, with an empty build folder and an empty HOME:

* ``make signoff SIGNOFF_ARGS=--record`` took 37 minutes on 8 threads. The flow rebuilt the layout from synthesis, and
  its DEF is byte-identical to that of signoff-5 (sha256 ``f42ec9f721fd``). Sign-off gave SIGNOFF PASS with 29 checks
  passed, the lock check among them; frozen, antenna, rebuilt, levels and record had nothing to judge, the last
  because ``--record`` rewrote ``runs/signoff.csv``, which came out unchanged. The project's checks passed (scan shift,
  BIST, four-state reset, layout figures), and ``make views`` ended with VIEWS PASS.
* ``signoff run signoff/grimma_op.toml --release`` then took 29 minutes and gave SIGNOFF PASS with 30 checks passed,
  record among them (every main figure within 2% of ``runs/signoff.csv``); frozen, antenna, rebuilt and levels had
  nothing to judge. The pending list was empty, so nothing was open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells, placed cells, cell area, macro area
     - 32,343; 39,966; 5,984 um2; 2,715 um2
   * - die, utilization over the core
     - 165.888 x 103.68 um (17,199 um2), 54.9%
   * - setup slack at SS: func, capture, bist / shift
     - +49.2 ps / +1,248.3 ps
   * - hold slack at FF, every mode (at SS)
     - +12.6 ps (+29.7 ps)
   * - sign-off's clock skew, port skew, mean latency, slew at SS
     - 17.0 ps, 10.6 ps, 237.6 ps, 28.1 ps
   * - skew groups at SS / FF (project check)
     - ``core_clk`` registers 19.2 / 16.4 ps, register files 48.2 to 50.9 / 18.3 to 30.6 ps ahead, ``fabric_clk``
       16.7 / 8.8 ps, TCK 2.6 / 5.0 ps
   * - power of the workload, static IR drop
     - 69.1 mW, 2.15% on VDD (15.1 mV) and 2.07% on VSS (estimates)
   * - router, DRC, LVS
     - 0, 0, pass
   * - bench, coverage, mutants
     - 1000 operations and 1000 grants per 1000 cycles, 6 cycles latency; 99.0% lines, 99.4% branches; 29 of 30 and
       20 of 20
   * - planted faults in the project's checks
     - 12 of 12 caught

The views came out byte-identical to those that the integration notes cite (``port_timing.txt``, sha256
``1be554b1e771``). Their read-back passed for every view: the GDS in KLayout, the LEF by routing into every pin of a
placed block, the netlists linked, the netlist with SPEF and each mode's SDC in OpenSTA, each Liberty model linked and
timed against the flat block, and the DEF and the router's database by their counts.

Report lines
------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        84 of 84 items passed
    PASS  faults       12 of 12 items passed
    SIGNOFF PASS grimma_op: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS core_clk registers skew ss: 19.2 ps, target 30 ps
    PASS register file offset ss: lead of 48.2 to 50.9 ps on the core_clk registers' mean of 247.4 ps, target 50 ps within 10 ps
    VIEWS PASS

From the release run::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS grimma_op: 30 passed; not applicable: frozen, antenna, rebuilt, levels

What is still open
------------------

The cell count stays at 32,343 against the plan's 48,000 with nothing added; the counter-clear synchronizer's
stuck-at-0 mutant survives, as the specification argues; the counters need the ``core_clk`` period below about twice
the ``fabric_clk`` period (review row W-12). The register files have no layout, so LVS takes them as black boxes, and
their typical-only views make every macro timing figure, the power and the IR drop estimates. Nothing at chip level
was run.
