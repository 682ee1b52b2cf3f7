clock-1: the register-file clock branch of release 1.2, before its ECO
=====================================================================

Source: release 1.2's routed layout (DEF sha256 ``9c28182c5d89``, run recovery-1), rebuilt byte for byte on this
machine. Release 1.2 misses the specification's 60 ps clock slew at every pin of the trees: each leaf buffer of its
register-file branch drives both 25 fF clock pins of its macro and was sized for the arrival alone. This record holds
the diagnosis of the branch and the goals that the ECO is held to, set before the ECO first ran.

Diagnosis
---------

``make clock-branch-diagnosis`` (``eco/clock_branch_diagnosis.mk``) times release 1.2's final DEF with the flow's
routed SPEF in the open timer, each mode's own constraints, one corner at a time, the port budgets counting from the
register that the three corners choose together. Its slacks differ from sign-off's, which extracts on its own: in func
it finds +36.5 ps of setup at SS (sign-off +49.1 ps) and +3.4 ps of hold at FF (sign-off +1.6 ps). The tables compare
layouts with each other, and sign-off's own figures are quoted where they are meant.

Thirteen of the 8,537 tree pins are over 60 ps at SS, every one of them in the register-file branch, and none at FF
(worst 49.7 ps). The ``core_clk`` tree has no pin over.

.. list-table::
   :header-rows: 1

   * - pins over 60 ps at SS
     - slew
     - driver and load
     - cause
   * - grant queue leaves' outputs (2) and their macro clock pins (4)
     - 106.8 to 108.0 ps; 80.5 to 81.8 ps
     - ``BUFx8`` driving 50.4 fF over 1.9 to 2.8 um
     - a leaf sized for arrival drives two 25 fF pins
   * - five ``BUFx16f`` leaves of the lock-table and wait-list macros
     - 61.3 to 61.6 ps
     - 50.3 fF over 2.5 to 3.0 um
     - the same, with larger leaves
   * - west and east trunk inputs
     - 67.2 and 66.1 ps
     - root ``BUFx12f`` driving 33.2 fF over 175.3 um to three trunks
     - one root drives the long wires to all three trunks

Leads on the ``core_clk`` registers' mean, as the layout figures measure them (``build/clock_branch/reference/leads.tsv``,
which gives each pin's window): 48.2 to 50.9 ps at SS, within 2.7 ps of each other, and 18.3 to 30.6 ps at FF. The
branch was tuned at SS alone, so the FF leads spread by 12.3 ps: the grant queues lead by 29.5 to 30.6 ps at FF, the
lock-table and wait-list macros by 18.3 to 21.4 ps.

.. list-table::
   :header-rows: 1

   * - group (func)
     - setup at SS
     - hold at FF
     - hold at TT
     - hold at SS
   * - into register files
     - +61.8 ps
     - +32.7 ps
     - +61.6 ps
     - +109.9 ps
   * - out of register files
     - +115.9 ps
     - +149.0 ps
     - +143.8 ps
     - +135.1 ps
   * - between register files
     - +140.6 ps
     - +213.1 ps
     - +232.5 ps
     - +266.4 ps
   * - every end
     - +36.5 ps
     - +3.4 ps
     - +15.2 ps
     - +24.6 ps

Capture mode gives the same figures. In bist the ends into the register files keep +79.7 ps of setup and +36.1 ps of
hold at FF; in shift the worst hold at FF is +2.5 ps. The least hold into a macro at FF is +32.7 ps (grant queue 0,
``waddr_in[4]``); the least setup into one at SS is +61.8 ps (lock table 2). The worst hold end at FF lies on no
register-file path: it runs from ``neighbor_wdata_in[237]`` to ``u_passthrough.data_out[237]`` (+3.4 ps) in func,
capture and bist, and from ``scan_in[10]`` to the scan input of ``mc_grant_data[109]`` (+2.5 ps) in shift. Every
macro's own figures are in ``build/clock_branch/diagnosis/diagnosis.rpt``.

There is no empty site beside any macro clock pin outside the halo: the rows there hold fill and decap cells, with
runs of 27 to 182 free sites per row in a window of 10 um and five rows, so each new cell takes the place of fill.
The cells with a signal pin take 5,787.3 um2 of the 5,884.3 um2 that the 50% ceiling leaves beside the macros: 97.0
um2 are free.

Plan
----

The ECO takes out the old branch (one root buffer, three trunk buffers, ten leaf buffers) and builds the 900 MHz
grade's branch in its place, from the same procedures: one leaf buffer for each of the 20 macro clock pins, a trunk
buffer for each of the three groups, up to three delay stages ahead of each trunk and, where a leaf cannot meet its
windows otherwise, one ahead of that leaf. Every size keeps 50 ps of slew on estimated wires at the worse corner.

Each clock pin is held to a window of its own rather than one target (design review row CB-01). At FF its lead on
the ``core_clk`` registers' mean must be no less than release 1.2's own, so that hold into the macro does not fall.
At SS it must be at most release 1.2's own plus 5 ps, so that setup into the macro keeps +44 ps. Both stay inside the
specification's lead (50 ps at SS and 27 ps at FF, each within 10 ps). The choices are made on estimated wires,
aiming 3 ps inside both windows. The branch is then routed and extracted, and where a pin keeps less than 1.5 ps,
each pin's estimate is corrected by what extraction showed and the leaves are sized again (at most four rounds).
The windows themselves come from release 1.2's layout figures, pin by pin.

New cells go on free sites beside the pins they drive, outside the halo. The fill cells leave the rows before
placement and come back after routing; every cell of the start is locked, so no neighbour moves (review row CB-02).
Only the branch's nets and the nets of mended hold ends are routed again. Routed hold is then judged one corner at a
time on the router's parasitics, and every end under 3 ps gets a delay cell (specification, section *Hold repair*).

Goals
-----

Set in ``signoff/grimma_op_revb_clock_branch.toml`` before the ECO's first run, from the plan above and the
figures of release 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - from
   * - cells removed, resized, moved
     - at most 14 each
     - the old branch's 14 cells, whose names the new branch reuses; no other cell may move
   * - cells added
     - at most 73
     - the branch at most (root, three trunks, 20 leaves, nine trunk stages, 20 leaf stages: 53) and at most 20 delay
       cells for hold ends
   * - nets rerouted
     - at most 188
     - the branch's 54 nets, two for each delay cell (40), and one neighbour for each
   * - cell area
     - at most 5,884.3 um2
     - the 50% ceiling with the macros' 2,715.3 um2; release 1.2 holds 5,787.3 um2, so 97.0 um2 are free
   * - power
     - at most 69.34 mW
     - release 1.2's 68.84 mW and 0.5 mW for the larger branch (about 400 fF more clock capacitance)
   * - setup at SS in func, capture, bist and shift
     - at least +44 ps
     - release 1.2's +49.1 ps, less the 5 ps that the SS window lets the macros lead by

After the ECO
-------------

The same diagnosis on release 1.4's layout (``make clock-branch-diagnosis CBD_DEF=... CBD_SPEF=...`` on the final
stage's DEF and SPEF of ``b4f2845``, ``build/clock_branch/diagnosis_after``), the covering figures of review row
CB-01:

.. list-table::
   :header-rows: 1

   * - func (capture alike)
     - release 1.2
     - release 1.4
   * - into register files: setup at SS, hold at FF
     - +61.8 ps, +32.7 ps
     - +63.2 ps, +32.9 ps
   * - out of register files: setup at SS, hold at FF
     - +115.9 ps, +149.0 ps
     - +111.1 ps, +148.1 ps
   * - least hold into a lock-table or wait-list macro at FF
     - +47.7 ps (wait list 0 and 1)
     - +46.6 ps (wait list 0)
   * - setup into the grant queues at SS
     - +241.2 ps, +222.1 ps
     - +229.7 ps, +210.1 ps
   * - every end: setup at SS, hold at FF
     - +36.5 ps, +3.4 ps
     - +36.5 ps, +3.4 ps

In bist the least hold into a lock-table or wait-list macro at FF goes from +46.1 to +45.2 ps (wait list 1,
``wen_in``). No tree pin is over 60 ps at either corner. The worst hold ends, the register-file groups in shift and the
room under the ceiling keep release 1.2's figures within 0.2 ps, apart from the 2.5 um2 that the branch added.
