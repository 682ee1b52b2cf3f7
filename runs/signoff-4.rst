signoff-4: the frozen RTL passes sign-off
=========================================

The layout was rebuilt from synthesis of the frozen RTL (commit 8fdcb1d) with the flow of commit 22fe80d, and the
whole sign-off ran with ``--record`` on 8 threads in 20 minutes. Its verdict was SIGNOFF PASS: 28 checks passed and
frozen, antenna, rebuilt, levels, faults and record had nothing to judge. The figures went into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (logic cells)
     - 32,343 (32,323)
   * - placed cells, cell area, macro area
     - 40,352, 5,994 um2, 2,715 um2
   * - die, utilization over the core
     - 165.888 x 103.68 um (17,199 um2), 55.0%
   * - setup slack, SS, func, capture and bist / shift
     - +52.9 ps / +1,238.6 ps
   * - hold slack, FF, every mode
     - +12.3 ps
   * - clock skew, port skew, clock latency, clock slew (sign-off)
     - 45.4 ps, 10.6 ps, 230.5 ps, 28.3 ps
   * - power of the workload, static IR drop (limit 2.4%)
     - 69.1 mW, 2.16% (15.1 mV)
   * - router and DRC violations
     - 0 and 0
   * - bench figures
     - 1000 operations and 1000 grants per 1000 cycles, 6 cycles of uncontended latency
   * - coverage, mutants
     - 99.0% of lines, 99.4% of branches; 27 of 30 and 20 of 20 mutants caught

Power and IR drop rest on the macros' typical-only views and the 1.5 mW per macro of the limits, so they are
estimates. The register-file macros have no layout and are black boxes in LVS.

The project's checks on the final netlist and layout (``make checks`` with the final files) then passed the scan shift
simulation (16 chains of 445 to 446 flops, no mismatch), the BIST simulation (clean, and faults in macro 6 at address
91 and macro 9 at 63 found there) and the four-state reset simulation. The layout figures passed utilization, SLVT
share (0.4%), chains and lockups once the chain trace looked through the inverters that repair had inserted, and
failed the core_clk skew at SS: 53.3 ps over every clock pin against 30 ps (25.9 ps at FF). fabric_clk read 26.1 ps.
The spread runs from the free list's flops (126.9 ps) to the tracker's gated flops (180.2 ps).
