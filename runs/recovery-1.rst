recovery-1: area and power recovery of revision B
=================================================

Source: revision B's routed layout as release 1.1 has it (DEF sha256 ``daf4ca6438b1``, run signoff-7), rebuilt
byte for byte by ``make revb-eco`` on this machine. The diagnosis, the plan and the ECO are ``make recovery`` and
``make recovery-diagnosis`` (``eco/recovery.mk``); the power table that the diagnosis reads is the per-instance table
of sign-off's power check on revision B (``build/signoff/revb/power/instances.tsv``, configuration
``grimma_op_revb``). Every timing figure of the diagnosis is the open timer on revision B's final DEF and the flow's
routed SPEF, with the flow's constraints (scan enable, test mode and BIST select free, so every mode's paths at
once, 10 ps hold uncertainty, 0.95 and 1.05 derates), one corner at a time, the port budgets counting from the
register that the three corners choose together. Sign-off's own figures come from its runs, named where they are
used.

The diagnosis was written before the first fix; the tables below are from ``build/recovery/diagnosis.rpt`` of the
final commit, whose timing tables differ from the first diagnosis only in the port budgets' reference register
(see *Attempts*).

Where the area went
-------------------

Revision B holds 5,986.5 um2 of cells with a signal pin beside 2,715.3 um2 of macros: 50.59% of the
17,199.3 um2 die. 50% leaves 5,884.3 um2 for cells, so it is 102 um2 over. Repair added 5,900 cells in release 1.0's
flow (run signoff-5); of them 3,637 are hold buffers, 300.4 um2: 2,427 ``BUFx2`` and 1,210 ``BUFx4`` (RVT).

.. code-block:: text

   2441 trees (one driver each); buffers in series on the way to an end: 1: 1801 ends, 2: 249 ends, 3: 316 ends,
     4: 45 ends, 5: 9 ends, 6: 6 ends, 7: 5 ends, 9: 6 ends, 10: 4 ends
   ends that hold buffers drive, by kind: 1779 scan input, 423 register data or control, 235 logic input,
     3 register file input, 2 output port
   buffers by the kinds of the ends below them: 2009 scan input, 1046 register data or control, 576 logic input,
     3 output port, 3 register file input

Scan-input hold buffers
~~~~~~~~~~~~~~~~~~~~~~~

Every hop into a scan input at FF, by where its launch and capture flops sit in the clock tree (skew: late capture
arrival less early launch arrival after the common-path credit, so it holds the derates on the unshared part of the
tree; "no buffer": the hop's slack less the delay of its hold buffers):

.. code-block:: text

   launch and capture                    hops  buffered  buffers    skew  clk-to-Q   hold  no buffer  no buffer
                                                   hops          mean ps   mean ps mean ps   meets 0    keeps 5
   same leaf                             3198         9       10     0.3      43.1    5.6       3198       3198
   leaves of other branches              2873      1709     1825    11.8      42.7    7.0       2754       2455
   neighbouring leaves (one parent)       953        42       42     4.5      44.2    5.5        953        953
   into or out of the pass-through col.    69         4        4     9.6      47.8    4.8         69         69
   from a port or latch                    16        15      128   136.1       0.0    8.4          1          1
   across a macro column                   16         0        0   -33.6      50.9    3.1         16         16

A scan hop has about 43 ps of clock-to-output at FF against 5 to 7 ps of hold time, 10 ps of uncertainty and a
skew of 0 to 12 ps on average, so almost every hop meets hold with no buffer: 6,991 of the 7,125 hops meet 0 ps and
6,692 keep 5 ps. The buffers sit where the skew between leaves of different branches is largest, and they were put
there by repair on estimated wires with 15 ps in hand. The 16 hops from the scan inputs need their 128 buffers: the
ports' budget counts from the registers' mean clock arrival, which the flops see up to 145 ps later. Ordering the
chains by clock leaf would take the skew of the remaining 418 hops that need some delay down to that of the
same-leaf hops, at the price of restitching all 7,125 scan inputs; those hops need at most one small delay cell
each (about 24 um2 in all), so the chains kept their order.

Data-pin hold buffers
~~~~~~~~~~~~~~~~~~~~~

Register, latch and register-file pins with hold buffers at FF, by capturing register group and launch:

.. code-block:: text

   capturing group                launched by  clocks                    ends  buffers   skew  slack  no buffer
                                                                                      mean ps min ps   keeps 5
   u_passthrough.data_out         port         core_clk -> core_clk       238      754   140.9   20.8         0
   u_core.u_ingress               port         core_clk -> core_clk       124      362   138.1   25.7         3
   u_fabric.u_registers           port         fabric_clk -> fabric_clk    21       38    80.6   18.1         3
   u_fabric.u_registers           register     fabric_clk -> core_clk       6       35    72.0   53.6         0
   u_bist.inject_address          register     fabric_clk -> core_clk       7       32    67.8   61.7         1
   u_bist.inject_bit              register     fabric_clk -> core_clk       6       20    70.7   60.1         6
   u_bist.inject_macro            register     fabric_clk -> core_clk       4       20    68.8   63.6         0
   u_fabric.u_frontend            port         fabric_clk -> fabric_clk     7        7    77.7   18.4         7
   (and 10 smaller groups; register-file inputs: 3 ends, 3 buffers, skew 2.4 ps)

The data-pin buffers are at port inputs and at the fabric-to-core crossings that shift mode times in phase. An input
port's hold budget is 0 ps from the registers' mean clock arrival, which the capturing flops see 70 to 140 ps late,
so those paths need real delay; at the crossings the ``fabric_clk`` tree is about 55 ps shorter than ``core_clk``'s
at FF (mean arrivals 72 and 127 ps).
The register files' designed 50 ps lead is not a cause: three buffers end at register-file inputs, and no hold
buffer ends at a register fed by a register file.

Routed parasitics against the repair's estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each buffer with and without itself (worst hold slack through its output, less its own delay):

.. code-block:: text

   FF: 3612 of 3637 buffers could go alone with the end keeping 0 ps, 3301 keeping 5 ps
   TT: 3637 of 3637 buffers could go alone with the end keeping 0 ps, 3637 keeping 5 ps
   SS: 3637 of 3637 buffers could go alone with the end keeping 0 ps, 3637 keeping 5 ps
   whole trees that can go with every end keeping 5 ps at FF, TT and SS: 1514 trees, 1534 buffers

Repair's cells against the kit's delay cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repair chose ``BUFx2`` and ``BUFx4`` because the flow bars every ``xp`` cell, the delay cells among them. From the
kit's tables at 15 ps input slew and 1.5 fF (RVT):

.. code-block:: text

   cell          area um2   FF ps  FF ps/um2   SS ps  SS ps/um2
   BUFx2           0.0729    16.3        223    29.8        409
   BUFx4           0.1021    20.4        199    37.3        366
   HB1xp67         0.0583    19.7        337    38.2        655
   HB2xp67         0.0729    28.2        387    56.4        774
   HB3xp67         0.0875    37.4        428    76.8        878
   HB4xp67         0.1021    47.6        466    99.0        970

A delay cell gives about twice the delay per area of the buffers that repair used.

Power
~~~~~

The workload's power by cell group (sign-off's per-instance table of revision B at TT; sign-off adds 1.5 mW per
register file on top, 15 mW, for its 69.10 mW):

.. code-block:: text

   group                          cells  area um2  internal switching   leakage  total mW
   register files                    10    2715.3    43.039     0.018    1.2890    44.345
   registers and latches           7391    2698.6     4.544     0.244    0.0027     4.791
   clock tree and gates             561     117.1     0.831     1.559    0.0002     2.391
   port buffers                    1023      82.2     0.188     0.938    0.0002     1.126
   logic                          24688    2556.7     0.232     0.368    0.0067     0.606
   hold buffers                    3637     300.4     0.353     0.077    0.0005     0.431
   repair buffers and remaps       2264     212.5     0.044     0.361    0.0008     0.405

Vt mix of the cells with a signal pin: RVT 96.8% of the area, LVT 2.6%, SLVT 0.5%. Leakage outside the register
files is 0.011 mW at TT, so no choice of Vt can move the workload's power by more than that. Setup slack at SS
through each cell: 15,497 logic cells (1,455 um2, 2,924 of them of drive 2 or more) keep over 300 ps and
4,833 keep 150 to 300 ps; all logic cells together draw 0.606 mW. Downsizing them could win at most a part of that,
and each would be a cell of the start changed outside the hold buffers. The recovery therefore leaves logic sizes and
Vt as they are, and takes its power from the hold buffers (0.431 mW).

The recovery
------------

From the diagnosis: the hold buffers go where the routed parasitics show them unneeded, and the kept ones become the
delay cell with the least area that keeps the path (specification, section *Hold repair*, which states the rule and
derives its 5 ps). Trees that end at a pin of logic (576 buffers, mostly between input ports and their input
buffers) and at ports (3) stay as they are. The plan (``build/recovery/plan.txt``, written before the ECO ran):

.. code-block:: text

   hold buffers: 3637 (300.4 um2); removed 2320, resized 738, kept as they are 579; 100.4 um2 left, 200.0 um2 saved
   kept cells: 475 HB1xp67, 307 BUFx2, 272 BUFx4, 209 HB3xp67, 41 HB2xp67, 13 HB4xp67

   by the kinds of the ends below each buffer
   scan input                                    2009: 1549 remove, 440 to HB1xp67, 11 to HB4xp67, 5 to HB2xp67,
                                                       4 to HB3xp67
   register data or control                      1046: 768 remove, 205 to HB3xp67, 36 to HB2xp67, 35 to HB1xp67,
                                                       2 to HB4xp67
   logic input                                    576: kept as they are
   output port                                      3: kept as they are
   register file input                              3: 3 remove

The ECO (``eco/recover.tcl`` on revision B's routed database, 436 s on 4 threads) applied the plan, legalized the
resized cells alone (40 of them moved), routed the changed nets again, extracted the layout and
judged hold as the plan does:

.. code-block:: text

   round 1: 2320 hold buffers removed, 738 resized, 2943 nets routed again; 10 ends under 3 ps of hold slack
   round 2: 10 delay cells added, 2933 nets routed again; 3 ends under 3 ps of hold slack
   round 3: 3 delay cells added, 2950 nets routed again; 1 ends under 3 ps of hold slack
   round 4: 1 delay cells added, 2955 nets routed again; 0 ends under 3 ps of hold slack
   delay cells added for routed hold misses: 14
   area of the cells with a signal pin: 5986.5 um2 -> 5787.3 um2 (199.2 um2 less)
   chains: 445 446 flops, 1 lockup latches, order unchanged

Attempts
--------

The goals were first set from a plan that timed the port budgets against the register that each single corner
chose as nearest the mean (2,723 removed, 911 resized, 183 added, 911 moved, 9,822 nets). Its layout (49.22%)
passed the project's checks and sign-off's goals (15 of 15) and faults (3 of 3), but sign-off's hold check failed at
FF in every mode: 92 port-fed ends missed by up to 2.5 ps (-71 ps in all), because sign-off counts the budgets from
the register that all three corners choose together, which arrives earlier at FF. The diagnosis's timing and the
ECO's check now read the constraints once with the three corners and time each corner with that choice. The goals
were set again from the plan this gave (2,689 removed, 945 resized, 189 added, 945 moved, 9,914 nets) before the
ECO ran. That plan's layout left 83 ends under 3 ps after its first route, some 33 ps below the plan's forecast: a
path from a crossbar input passes one tree of hold buffers before the input buffer and another before its register,
and the model spent the same path's slack in both trees. The final plan leaves trees that end at a pin of logic as
they are; it stays within the goals already set (2,320 removed, 738 resized, 14 added, 40 moved).

Sign-off of the recovered layout
--------------------------------

``signoff run signoff/grimma_op_revb_recovery.toml -j 8`` on the layout above (DEF sha256 ``9c28182c5d89``), about
29 minutes: every check passed but record, which had no recorded figures yet (30 passed; antenna, rebuilt and levels
not applicable). Goals 15 of 15: cells removed 2,320 (at most 2,689), resized 738 (945), added 14 (189), moved 40
(945), nets rerouted 5,235 (9,914), cell area 5,787.3 um2 (5,884.3), power 68.84 mW (under 69.09), setup at SS
+49.1 ps in func, capture and bist and +1,248.3 ps in shift (at least +44). Frozen 7 of 7 against revision B's layout
(ports, pins, pin order, outline, placement but the hold buffers, clock tree). Faults 3 of 3: a cut chain, two chains
made unequal, and every INVx1 made an INVx3 (cells over the ceiling) each fail the project's check that they aim at.
Then ``signoff run ... --record`` (SIGNOFF PASS, 30 checks) wrote the recovery's 16 rows into ``runs/signoff.csv``,
committed as ``bb7b470``, release 1.2. In a work tree of ``bb7b470`` on the same build folder,
``signoff run signoff/grimma_op_revb_recovery.toml --release`` gave SIGNOFF PASS (31 checks, record 18 of 18) in
29 min 42 s on 8 threads.

Revision B (``build/signoff/revb``: the sign-off run of revision B that this build folder kept from the session
before, whose figures are those of run signoff-7) against the recovered layout, by ``scripts/compare_reports.py``:

.. list-table::
   :header-rows: 1

   * - figure
     - revision B
     - recovered
     - change
   * - setup slack func SS (ps)
     - +49.2
     - +49.1
     - -0.1
   * - setup slack func TT (ps)
     - +236.8
     - +237.3
     - +0.5
   * - setup slack func FF (ps)
     - +315.5
     - +315.0
     - -0.5
   * - setup slack shift SS (ps)
     - +1248.4
     - +1248.3
     - 0
   * - setup slack shift TT (ps)
     - +1304.4
     - +1304.4
     - 0
   * - setup slack shift FF (ps)
     - +1335.1
     - +1335.0
     - 0
   * - setup slack capture SS (ps)
     - +49.2
     - +49.1
     - -0.1
   * - setup slack capture TT (ps)
     - +236.8
     - +237.3
     - +0.5
   * - setup slack capture FF (ps)
     - +315.5
     - +315.0
     - -0.5
   * - setup slack bist SS (ps)
     - +49.2
     - +49.1
     - -0.1
   * - setup slack bist TT (ps)
     - +236.8
     - +237.3
     - +0.5
   * - setup slack bist FF (ps)
     - +315.5
     - +315.0
     - -0.5
   * - hold slack func SS (ps)
     - +29.7
     - +24.2
     - -5.5
   * - hold slack func TT (ps)
     - +21.0
     - +14.7
     - -6.3
   * - hold slack func FF (ps)
     - +12.6
     - +1.6
     - -10.9
   * - hold slack shift SS (ps)
     - +29.7
     - +24.2
     - -5.5
   * - hold slack shift TT (ps)
     - +21.0
     - +14.7
     - -6.3
   * - hold slack shift FF (ps)
     - +12.6
     - +1.6
     - -10.9
   * - hold slack capture SS (ps)
     - +29.7
     - +24.2
     - -5.5
   * - hold slack capture TT (ps)
     - +21.0
     - +14.7
     - -6.3
   * - hold slack capture FF (ps)
     - +12.6
     - +1.6
     - -10.9
   * - hold slack bist SS (ps)
     - +29.7
     - +24.2
     - -5.5
   * - hold slack bist TT (ps)
     - +21.0
     - +14.7
     - -6.3
   * - hold slack bist FF (ps)
     - +12.6
     - +1.6
     - -10.9
   * - clock skew (launch/capture pairs) (ps)
     - 17.0
     - 17.1
     - +0.1
   * - port skew (ps)
     - 10.6
     - 10.6
     - 0
   * - mean core_clk latency SS (ps)
     - 237.6
     - 237.6
     - 0
   * - clock slew (ps)
     - 28.1
     - 28.2
     - +0.1
   * - power, workload (mW)
     - 69.10
     - 68.84
     - -0.25
   * - power, register files (mW)
     - 59.35
     - 59.35
     - 0
   * - power, clock (mW)
     - 2.39
     - 2.39
     - 0
   * - power, sequential (mW)
     - 4.79
     - 4.79
     - 0
   * - power, combinational (mW)
     - 2.57
     - 2.32
     - -0.25
   * - power, leakage (mW)
     - 1.30
     - 1.30
     - 0
   * - static IR drop (%)
     - 2.15
     - 2.14
     - 0
   * - static IR drop (mV)
     - 15.08
     - 14.96
     - -0.12
   * - synthesized cells
     - 32,451
     - 32,451
     - 0
   * - registers
     - 7,390
     - 7,390
     - 0
   * - placed cells
     - 39,998
     - 37,692
     - -2,306
   * - cell area (um2)
     - 5,986.5
     - 5,787.3
     - -199.2
   * - wire length (um)
     - 367,860
     - 366,573
     - -1286.9
   * - vias
     - 454,670
     - 446,766
     - -7,904
   * - timed endpoints
     - 65,310
     - 65,310
     - 0

Hold at FF fell from +12.6 to +1.6 ps: the rule keeps 5 ps in the model and 3 ps in the flow's routed check, and
sign-off reads the worst end at +1.6 ps, at least 1.4 ps under that check's 3 ps. It is met with the 10 ps uncertainty in. Setup is unchanged
within 0.5 ps.

The project's checks on the recovered netlist and DEF (``make checks`` with ``FIGURES_UTILIZATION=ceiling`` and no
pending list):

.. code-block:: text

   PASS scan.log, bist.log, reset_rtl.log, reset_netlist.log
   PASS utilization: 49.44% of the 17199 um2 die (cells 5787 um2, macros 2715 um2), routed in the released die and
        pins, target at most 50%
   PASS SLVT share: 0.7% of 37692 cells (LVT 1593, RVT 35849, SLVT 250), limit 25%
   PASS chain lengths: 445 446 flops, spread 1, limit 5; 7125 of 7125 scan flops in a chain; 1 lockup latch
   PASS core_clk registers skew ss: 19.3 ps; ff: 16.4 ps
   PASS register file offset ss: lead of 48.2 to 50.9 ps; ff: 18.3 to 30.6 ps
   PASS fabric_clk registers skew ss: 16.3 ps; ff: 8.6 ps
   PASS tap_tck registers skew ss: 2.6 ps; ff: 5.0 ps
   PASS scan_en reach ss: 928.7 ps; ff: 416.0 ps (window 2000 ps)

``make recovery-equivalence``: equivalent, 14 s (with ``scan_en`` held at 0, the scan outputs left out).
``make check-pin-order``: as ``doc/pin_order.csv``. ``make views`` into ``build/recovery/views``: VIEWS PASS, and the
LEF has revision B's size and 1,069 pins. The views' port timing differs from revision B's in 44 of 95 rows: outputs
by at most 0.3 ps; inputs whose hold buffers went need more hold and less setup (``scan_in[0]`` hold +80.8 ps at SS
and +48.7 ps at FF, to 41.2 and 41.9 ps; ``xbar_snoop_ready`` +34.8 ps; ``neighbor_wdata_in`` +30.1 ps), each within
the ports' budget (integration notes, section *Release 1.2*).

Counts before and after
-----------------------

.. code-block:: text

   by the kinds of the ends below     before                  after
   scan input                          2009 buffers            460 (440 HB1xp67, 11 HB4xp67, 5 HB2xp67, 4 HB3xp67)
   register data or control            1046                    278 (205 HB3xp67, 36 HB2xp67, 35 HB1xp67, 2 HB4xp67)
   logic input                          576                    576 as they were
   output port                            3                      3 as they were
   register file input                    3                      0
   delay cells for routed misses          0                     14 HB1xp67
   hold cells                          3637, 300.4 um2        1331, 101.2 um2

Not done or not checked
-----------------------

* Chains were not reordered by clock leaf, logic was not downsized and no Vt was changed: the diagnosis above gives
  the reasons and what each could win.
* Trees of hold buffers that feed a pin of logic (576 buffers, most between input ports and their input buffers) kept
  their buffers; a model that follows each path through several trees could take some of them out.
* The model's own parts (the hold time's change with slew, the table's error for resized cells, the rerouted wires)
  were not measured one by one; the routed check and sign-off judge their sum.
* Hold at FF, +1.6 ps, is the thinnest margin of the three releases (release 1.1: +12.6 ps).
* Nothing at chip level was run; the views' port timing is the block's.
