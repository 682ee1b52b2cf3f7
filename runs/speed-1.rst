speed-1: revision B against the 900 MHz grade, before any fix
=============================================================

We timed revision B's routed layout (``build/revb/flow/final``, the layout of run signoff-7) and its synthesized
netlist against the grade's constraints at SS. ``core_clk`` runs at 1.111 ns with 33.4 ps of setup uncertainty,
and the port delays and derates are those of release 1.2. The layout was timed with the router's parasitics and
propagated clocks. As in run recovery-1, the port budgets count from the register that the three corners choose
together. The synthesized netlist was timed with ideal clocks and no wire parasitics or estimate. It has no scan
flops, clock tree or repair buffers, so the register files get no lead, and synthesis left the buffering of its
high-fanout nets to layout. Shift mode keeps the release's constraints. Every figure below comes from
``make grade-diagnosis`` (``scripts/grade_diagnosis.mk``, ``scripts/grade_diagnosis.tcl``,
``scripts/grade_diagnosis.py``), whose summary is ``build/grade_900/diagnosis/diagnosis.rpt``. It ran with two
sessions at a time (``-j 2``), before the Makefile included the file. The summary was then written again from the same
session tables, after a fix to how it merges the two queries of group (h) in the what-if rounds.

Setup by group
--------------

Slack is in ps, and each failing endpoint is counted once per group. Group (h) leaves out the forwarding loop (d).

.. list-table::
   :header-rows: 1

   * - mode, group
     - routed WNS
     - routed TNS
     - routed failing
     - synthesized WNS
     - synthesized failing
   * - func, every path
     - -98.1
     - -10,698
     - 447
     - -1,715.2
     - 300
   * - (a) into the register files
     - -96.0
     - -1,385
     - 57
     - -1,715.2
     - 272
   * - (b) out of the register files
     - -19.1
     - -22.0
     - 2
     - +64.7
     - 0
   * - (c) between register files
     - -18.8
     - -18.8
     - 1
     - +52.1
     - 0
   * - (c) P2, lock table to wait-list read address
     - +43.2
     - 0
     - 0
     - +92.7
     - 0
   * - (d) forwarding loop, P3 registers to P3 registers
     - -41.7
     - -190.3
     - 9
     - -33.8
     - 8
   * - (d) P3 registers to wait-list read address
     - -45.2
     - -392.7
     - 16
     - -3.6
     - 20
   * - (e) crossbar inputs / outputs
     - -56.3 / +92.3
     - -1,967 / 0
     - 72 / 0
     - +45.7 / +196.7
     - 0 / 0
   * - (e) memory controller input / outputs
     - -48.5 / +331.1
     - -128.1 / 0
     - 4 / 0
     - -20.7 / +438.5
     - 1 / 0
   * - (e) pass-through inputs / outputs
     - +238.1 / +95.6
     - 0
     - 0
     - +448.3 / +326.9
     - 0
   * - (h) other register to register
     - -98.1
     - -7,029
     - 306
     - -19.8
     - 19
   * - capture, every path
     - -98.1
     - -10,698
     - 447
     - -1,715.2
     - 300
   * - (f) fabric to core / core to fabric
     - +681.4 / +812.6
     - 0
     - 0
     - +926.7 / +848.4
     - 0
   * - (f) TCK to core / core to TCK
     - +713.4 / +870.7
     - 0
     - 0
     - +899.8 / +856.8
     - 0
   * - bist, every path
     - -98.1
     - -9,589
     - 396
     - -36.8
     - 30
   * - (g) into / out of the register files
     - -94.9 / -19.1
     - -275.8 / -22.0
     - 6 / 2
     - -36.8 / +64.7
     - 2 / 0
   * - (g) from / into the BIST controller
     - +107.0 / +141.1
     - 0
     - 0
     - +256.1 / +328.6
     - 0
   * - shift, every path
     - +1,248.7
     - 0
     - 0
     - +1,235.8
     - 0

Every failing routed endpoint falls in one of the listed groups. The block's own share of each port path is the
period less the external delay and the uncertainty: 427.6 ps for the crossbar, 627.6 ps for the memory controller
and 477.6 ps each way for the pass-through bus. The routed crossbar inputs use 483.9 ps of their 427.6 ps, and the
memory controller's input uses 676.1 ps of 627.6 ps. Both figures include the capturing flops' clock arrival of
about 220 ps after the reference register.

The worst paths
---------------

.. list-table::
   :header-rows: 1

   * - group (routed)
     - worst path
     - cells, Vt L/R/SL
     - cells / wires ps
     - clock skew ps
     - its own cells in SLVT (what-if)
   * - (h), and every path
     - ``p3_op[78]`` to ``u_snoop_out.count[6]``
     - 26, 8/3/15
     - 983 / 29
     - -41.4
     - -35.3
   * - (a)
     - ``p3_op[38]`` to ``u_node_sram_2`` ``ren_in``
     - 25, 8/3/14
     - 907 / 20
     - -78.8
     - -13.2
   * - (b)
     - ``u_node_sram_2`` ``rdata_out[44]`` to ``p3_node_index[0]``
     - 19, 7/8/4
     - 795 / 54
     - +10.4
     - +140.9
   * - (c)
     - ``u_table_sram_0`` ``rdata_out[11]`` to ``u_node_sram_2`` ``ren_in``
     - 21, 10/2/9
     - 768 / 21
     - -28.3
     - +51.0
   * - (d) loop
     - ``p3_op[38]`` to ``p3_node_index[0]``
     - 23, 8/9/6
     - 948 / 14
     - -40.9
     - +122.5
   * - (d) to the read address
     - ``p3_entry[39]`` to ``u_node_sram_2`` ``raddr_in[5]``
     - 16, 1/14/1
     - 827 / 67
     - -86.6
     - +245.1
   * - (e) crossbar inputs
     - ``xbar_snoop_ready`` to ``u_snoop_out.xbar_snoop_data[40]``
     - 9, 2/7/0
     - 414 / 13
     - (port)
     - +97.1
   * - (e) memory controller input
     - ``mc_grant_ready`` to ``u_grant_engine.stored[6]``
     - 17, 11/6/0
     - 608 / 11
     - (port)
     - +105.3

The skew is the capture clock's early arrival less the launch clock's late arrival, so it holds the derates as
well as the register files' lead. Wires are at most 7% of any failing path, so the routed layout is not
wire-limited. The two worst groups differ in kind from the others. The path into the register files already runs
14 of its 25 cells in SLVT and carries the 50 ps lead (79 ps of skew with the derates), and swapping its remaining
cells still leaves -13.2 ps. Its cause is logic depth plus the lead. The worst path of all runs from the P3
operation register through the snoop-out count's six-stage ``AO221x1`` carry chain. It has 26 cells, 15 of them
already SLVT, and stays at -35.3 ps with the rest swapped, so its cause is logic depth. The paths out of and
between the register files, the forwarding loop, the crossbar and the memory controller input run mostly in RVT
and LVT and close in the what-if with 50 to 245 ps to spare, so their cause is the threshold. The worst path to the
wait-list read address also has a slow drive stage (``BUFx3`` at 96.6 ps).

In the synthesized netlist the register-file inputs fail by 1.7 ns because the P3 write address nets are not yet
buffered (an ``AO21x1`` stage of 1,872 ps). Elsewhere the synthesized netlist's worst paths are the forwarding
loop at -33.8 ps and the memory controller input at -20.7 ps, with no wires and no lead.

The what-if was run in a scratch session of the routed func timing with nothing written back. Three rounds
put every cell on the worst path to each failing endpoint into SLVT, and a last step puts every cell outside the
clock tree into SLVT:

.. code-block:: text

   round 1: 1303 cells swapped in all, SLVT 1553 of 40008 cells (3.9%)    every path -68.0, 12 failing
   round 2: 1367 cells swapped in all, SLVT 1617 of 40008 cells (4.0%)    every path -62.0, 11 failing
   round 3: 1424 cells swapped in all, SLVT 1674 of 40008 cells (4.2%)    every path -50.2,  7 failing
            (a) into the register files -18.3, (h) other register to register -50.2, every other group met
   round all: 39187 cells swapped in all, SLVT 39437 of 40008 cells (98.6%)    every path -5.4, 1 failing
            (a) into the register files +44.8, (h) other register to register -5.4

Within the 25% bound, three rounds of swaps (4.2% SLVT) close every group except (a) at -18.3 ps and (h) at
-50.2 ps. Group (a) meets once every cell is SLVT, so wider swaps or sizing may still reach it. That was not tried
within the bound. The snoop-out count path from ``p3_op[78]`` fails at -5.4 ps even with 98.6% of the cells in
SLVT, so it needs fewer logic levels.

Register files' lead and hold
-----------------------------

At FF with the layout's constraints (every mode at once), none of the 1,052 timed register-file inputs has less
than 27 ps of hold slack. The 384 write-mask inputs of the lock table and the grant queue are tied and have no
check.

.. code-block:: text

   1436 inputs, 384 of them unconstrained; worst +32.7 ps
     under 17 ps:    0 inputs
     under 27 ps:    0 inputs
     under 33 ps:    1 inputs
     under 50 ps:   97 inputs

Moving the SS lead 33 ps later would therefore need hold delay on one input at most, and taking away the whole FF
lead of 27 ps would need none. The lead helps the paths into the register files (a) and costs the paths out of
them (b). At 900 MHz, (a) is -96.0 ps and (b) is -19.1 ps.

Power, drop and area
--------------------

These figures were not measured at 900 MHz. They are revision B's measured figures scaled by ``diagnosis.rpt``.
Switching and internal power scale with the clock (times 1.125), leakage does not, and the register files' adder
becomes 1.69 mW each. The drop is scaled with the current.

.. list-table::
   :header-rows: 1

   * - figure
     - revision B, 800 MHz (measured)
     - revision B, 900 MHz (scaled)
     - release 1.2, 900 MHz (scaled)
   * - workload power
     - 69.10 mW
     - 77.60 mW
     - 77.30 mW
   * - of which the register files (Liberty view and adder)
     - 59.35 mW
     - 66.63 mW
     - 66.63 mW
   * - static drop VDD / VSS (limit 2.4%)
     - 2.15% / 2.07%
     - 2.41% / 2.32%
     - 2.40% / 2.32%

The VDD drop sits on the limit, so the straps must be set again from the grade's own IR map. Revision B holds
5,986.5 um2 of cells (39,998 cells), 102.2 um2 over the 5,884.3 um2 ceiling, and 0.6% of its cells are SLVT. The
synthesized netlist holds 4,723.5 um2 without scan, clock tree or repair. Threshold swaps cost no area in this kit,
but sizing and buffering would.

RTL study of P1 and P2
----------------------

Beside the grade's first layout we synthesized revision B's sources at 1.111 ns with the project's script and timed
the lookup stages at SS with ideal clocks and no wires. P2's path from the lock-table read data through the tag
compare (5 levels, 200 ps), the hit (2 levels), the hit's fan-out to the 64-bit line entry (2 levels) and the head
select over four ways and the P3 and last-write views (3 levels) to the wait-list read address has 13 cells and
658 ps after the macro's clock-to-output, with +129.3 ps to spare. The forwarding loop, whose late part is the
``p3_hit ? p3_entry.tag : p3_op.tag`` select and the 31-bit compare of it, has 20 cells and +122.7 ps, and P1 from the
arbiter to the lock-table read address +216.7 ps. On the grade's routed layout of run speed-3 the same groups kept
+100.4 to +136.6 ps. The compare and the one-hot select are already as shallow as the function allows, and no stage
has logic depth that repair does not reach, so the grade has no RTL change.

A change for the forwarding loop was written and checked to see what it would give: it makes the compare of a newly
allocated tag one stage earlier, in P1, as ``p2_same_set_p3`` already is. On the patched sources the locked bench
passed 12 of 12 runs (1000 operations and 1000 grants per 1000 cycles, 6 cycles of latency), mutants stayed at 100%
and 100%, coverage at 99.06% and 99.40%, and the forwarding paths gained about 93 ps at synthesis. It was not laid
out and is not kept, since the grade closes without it.

The snoop-out count path that run speed-1 names above is revision B's netlist at 800 MHz. Synthesis at 1.111 ns maps
it again, and the grade's layouts time it with the other register-to-register paths.

Not run or not checked
----------------------

* Only SS was timed for setup, and only FF for the register files' hold. TT was not run, and neither was sign-off.
* The SLVT rounds are a what-if in the timer on revision B's wires. Neither legality nor hold after the swaps was
  checked, and the rounds cover only func mode.
* Power and drop at 900 MHz are scaled, not simulated. The grade's layout has not been built.
* The synthesized netlist's figures have no wire load and no buffering of high-fanout nets, so they bound only the
  logic itself.
* Every figure that involves a register-file pin comes from the macros' typical-only Liberty view with 10% derates.
