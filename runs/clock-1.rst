clock-1: the register-file clock branch of release 1.2, before its ECO
=====================================================================

Source: release 1.2's routed layout (DEF sha256 ``9c28182c5d89``, run recovery-1), rebuilt byte for byte on this
machine. Release 1.2 misses the specification's 60 ps clock slew at every pin of the trees: each leaf buffer of its
register-file branch drives both 25 fF clock pins of its macro and was sized for the arrival alone. This record holds
the diagnosis of the branch and the goals that the ECO is held to, set before the ECO first ran.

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
