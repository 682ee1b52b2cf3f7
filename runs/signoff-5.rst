signoff-5: the clock tree by skew group
=======================================

The clock tree was rebuilt by skew group on the frozen RTL (commit ``8fdcb1d``), and ``make signoff`` was run with
``SIGNOFF_ARGS=--record`` from a clean clone of commit ``b573d3f`` with an empty build folder and an empty HOME. It
took 33 minutes on 8 threads: the flow from synthesis to GDS in about 100 s, sign-off in 22 minutes, the project's
checks and the hand-off views in the rest. The verdict was SIGNOFF PASS with 28 checks passed. Lock, frozen, antenna,
rebuilt, levels and record had nothing to judge; lock because the clone stood outside the project's usual folder, where
the locked files are not found, and record because ``--record`` renewed ``runs/signoff.csv``. Every project check
passed (scan shift, BIST, four-state reset, layout figures) and ``make views`` ended with VIEWS PASS.

Cause and fix
-------------

The earlier figure of 53.3 ps for ``core_clk`` counted the tracker's and the free list's clock-gate pins as registers.
A gate's clock pin is an inner node of the tree and arrives about 110 ps before the registers, so that figure was not
a register spread. Measured by group on the signoff-4 layout (rebuilt from the same commits), the registers spread
48.7 ps at SS and 26.6 ps at FF. Gated and ungated registers had the same mean arrival (242.9 and 241.3 ps at SS), so
the tree builder had balanced the gates correctly. The spread came from nine leaves of one level-2 buffer
(``clkbuf_5_16__f_core_clk``), 25 to 35 ps late. Four register-file clock buffers hung on that buffer's net with about
100 um of wire, because each macro's buffer was fed from the input of its nearest leaf. The same buffers clocked the
macros 6 to 45 ps after the registers' mean, where the comment in the tree script had assumed they arrived with the
flops. Sign-off's own skew figure, taken over launch and capture pairs with the macros included, read that lateness as
45.4 ps in signoff-4. In signoff-3 the placement of the earlier RTL gave the macros other nearest leaves, and that
run's skew was 20 ps; its layout was not rebuilt, so which leaves they were was not read.

The register files now have a branch of their own, which taps the clock port's net beside the root buffer and runs
through a buffer there, one trunk buffer for each group of macros and one buffer beside each macro. The flow sizes the
trunks and leaves against the registers' mean arrival, to a lead of 50 ps at SS (``MACRO_CLOCK_OFFSET``; the
derivation is in the specification, section *Clock tree*). The register tree itself is unchanged. It is the third
attempt on the skew after two tree-builder bounds, and the first to remove the cause.

A first version of the branch gave each buffer and the net it drives the same name. The router's parasitics file then
could not be read for those nets (``STA-1652``), and timing took them as ideal wires, so the macros' lead read 30 to
50 ps too large after routing. New nets now get names of their own (review row W-10).

Results
-------

Before is the signoff-4 layout, rebuilt this session from the same commits with identical results. The skew groups come
from ``make check-layout-figures`` (the before figures from its new group measurement on that layout), and the macro
paths from an OpenSTA session at each corner with the func constraints, the derates and the router's parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4
     - signoff-5
   * - setup slack at SS, func, capture and bist / shift
     - +52.9 ps / +1,238.6 ps
     - +49.2 ps / +1,248.3 ps
   * - hold slack at FF, every mode (at SS)
     - +12.3 ps
     - +12.6 ps (+29.7 ps)
   * - ``core_clk`` registers, spread at SS / FF
     - 48.7 ps / 26.6 ps
     - 19.2 ps / 16.4 ps
   * - register files' lead on the registers' mean, SS / FF
     - -44.7 to -5.8 ps / -23.5 to -5.1 ps (late)
     - 48.2 to 50.9 ps / 18.3 to 30.6 ps
   * - ``fabric_clk`` registers, spread at SS / FF
     - 16.7 ps / 8.9 ps
     - 16.7 ps / 8.8 ps
   * - TCK registers, spread at SS / FF
     - 4.2 ps / 5.8 ps
     - 2.6 ps / 5.0 ps
   * - sign-off's clock skew, port skew, mean latency, slew
     - 45.4, 10.6, 230.5, 28.3 ps
     - 17.0, 10.6, 237.6, 28.1 ps
   * - worst setup into a macro pin at SS / out of a macro at SS
     - +53.1 ps / +66.0 ps
     - +38.9 ps / +115.7 ps
   * - worst hold into a macro pin at FF
     - +21.4 ps
     - +32.7 ps
   * - hold buffers (of them ending at a macro input)
     - 3,864 (60)
     - 3,636 (3)
   * - all cells added by repair
     - 6,189
     - 5,900
   * - placed cells, cell area
     - 40,352, 5,994 um2
     - 39,966, 5,984 um2
   * - power of the workload, static IR drop
     - 69.1 mW, 2.16%
     - 69.1 mW, 2.15% (15.1 mV at a node register file)
   * - router, DRC and LVS
     - 0, 0, pass
     - 0, 0, pass

The hold buffers end mostly at scan inputs (2,008) and flop data pins (1,046) in signoff-5, as they did in signoff-4
(2,071 and 1,197). The record of route-1 put most of its hold buffers at the macros' inputs; in signoff-4 only 60 of
3,864 ended there, so that reading does not hold for the frozen RTL's layouts. With the lead, setup into the macros
fell by 14 ps and stays above the block's worst path, while the paths out of the macros gained 50 ps.

Lines that decided something
----------------------------

From the flow's clock tree step, before and after the branch was sized::

    post_cts: u_node_sram_0.u_macro clocked by macro_clock_buffer_1 (BUFx16f_ASAP7_75t_R) at 198.1 ps, 49.4 ps ahead of the core_clk registers' mean of 247.5 ps
    post_cts: u_queue_sram_0.u_macro clocked by macro_clock_buffer_9 (BUFx8_ASAP7_75t_R) at 197.3 ps, 50.2 ps ahead of the core_clk registers' mean of 247.5 ps

From the layout figures of the final layout::

    PASS core_clk registers skew ss: 19.2 ps, target 30 ps
    PASS register file offset ss: lead of 48.2 to 50.9 ps on the core_clk registers' mean of 247.4 ps, target 50 ps within 10 ps
    PASS core_clk registers skew ff: 16.4 ps, target 30 ps
    PASS register file offset ff: lead of 18.3 to 30.6 ps on the core_clk registers' mean of 126.6 ps, target 27 ps within 10 ps

From sign-off::

    PASS  slack        84 of 84 items passed
    PASS  clocks       44 of 44 items passed
    ir | drop/VDD | 2.1544 % (at most 2.4), 15.1 mV at u_node_sram_0.u_macro (14.116, 81.744)
    SIGNOFF PASS grimma_op: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Also in this run
----------------

* Mutants: 29 of 30 and 20 of 20. The survivor, the counter-clear synchronizer stuck at 0, now has its case (bench
  test=counter_restart, five clock ratios and eight phases). It changes nothing that the interface document fixes, as
  the specification's section *Resets* argues, and stays listed.
* The equivalence checker proves the placed netlist equal to the RTL in CI (about 10 s). The snoop order queue's read
  past its 48 places was an x in the reference that the old job matched to every value (review row W-11).
* Each project check was seen to fail once on a planted fault: sign-off's faults check ran 12 of them and every one
  was caught.

Not checked: the locked limits were not compared in this clone (they are compared in the project's own folder, where
``signoff run --only lock`` passes); the register-file macros have no layout and are black boxes in LVS; power and IR
rest on the macros' typical-only views and are estimates.
