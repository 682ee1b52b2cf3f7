speed-6: clock edges of the 900 MHz grade
=========================================

Run speed-5's layout (DEF sha256 ``a61c6320a4fe``, release 1.3 as first recorded at ``1fe9df6``) passed sign-off, but
the project's layout figures, which read the clock slew at every pin of the trees since commit ``d88a3eb``, found
135.1 ps against the specification's 60 ps, with 22 of 8,357 tree pins over. This run found the causes on that layout
and tried the fixes on its placement, from the clock tree on, before one of them went into the grade's settings.

Causes
------

Read on speed-5's routed DEF and SPEF at SS, with the grade's functional constraints (``report_net`` and pin slews):

.. list-table::
   :header-rows: 1

   * - pins over 60 ps
     - driver and load
     - cause
   * - ``macro_clock_buffer_9/Y`` and ``_10/Y`` (135.1, 134.6 ps) and the grant queue's four clock pins (101.7 ps)
     - ``BUFx6f`` driving 50.4 fF: two 25 fF clock pins and 0.4 fF of wire
     - The grant queue's branch lies nearest the root, so its leaves were sized slow to reach the lead. The kit's
       table gives ``BUFx6f`` 125.3 ps of output slew at 50 fF at SS, ``BUFx12f`` 69.3 ps and ``BUFx24`` 47.9 ps.
   * - ``macro_clock_buffer_1/Y`` to ``_8/Y`` (74.8 to 77.9 ps)
     - ``BUFx12f`` and ``BUFx12`` driving 50.3 fF
     - the same load; the routed slew came out 8% over the table's (74.8 against 69.3 ps)
   * - inputs of eight ``core_clk`` fourth-level buffers (60.4 to 63.5 ps)
     - ``clkbuf_leaf_4_core_clk``, a ``BUFx24``, driving 13 loads over about 75 um (19.7 fF of wire, 35 to 43 fF in
       all); ``clkbuf_leaf_0_core_clk`` likewise
     - far ends of long trunk nets. The driver is already the largest buffer, so only splitting the net helps.

Trials
------

Each trial started from speed-5's placement (same synthesis, floorplan and placement), ran the tree, global and
detailed routing, the routed ECO stage and the final stage at 4 threads in a folder of its own, and was judged by
``make check-layout-figures`` with the grade's settings. Each took about 3.5 minutes to the final stage.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clock slew, worst and pins over 60 ps
     - ``core_clk`` skew SS / FF
     - register-file lead SS / FF
     - other misses
   * - speed-5 (for reference)
     - none
     - 135.1 ps, 22
     - 29.9 / 14.1 ps
     - 50.9 to 53.9 / 23.4 to 35.6 ps
     -
   * - T1
     - tree aims its register pins at 30 ps (FLOW_CTS_SLEW), first branch
     - 161.5 ps, 24, all on the register-file branch; no tree buffer input over
     - 24.2 / 14.7 ps
     - 52.1 to 56.2 / 26.7 to 34.6 ps
     -
   * - T2
     - new branch (first version), tree as in speed-5
     - 72.0 ps, 9, all ``core_clk`` fourth-level inputs; no branch pin over
     - **31.0** / 19.2 ps
     - **29.6 to 51.2** / 16.0 to 30.2 ps
     - skew at SS
   * - T3
     - both, new branch in its first version
     - 58.0 ps, 0
     - 24.7 / 16.9 ps
     - **40.2 to 65.5** / 17.4 to 35.3 ps
     -
   * - T4 (run speed-7)
     - both, new branch as committed
     - 57.9 ps, 0
     - 24.9 / 15.6 ps
     - 50.4 to 54.6 / 20.1 to 25.0 ps
     - none

T1 and T2 show that each cause needs its own fix: the tree's slew aim does not reach the branch, which the flow builds
after the tree, and the branch does not reach the tree. In T2 the tree builder reported the same tree as in speed-5
(latency 223.4 to 243.2 ps, skew 19.8 ps, 15,541 um of wire); the routed trunk inputs came out later than speed-5's
(up to 72.0 ps against 63.5 ps), which this run did not trace further. With the 30 ps aim (T1) the builder reported
243.0 to 258.5 ps, skew 15.6 ps and 16,801 um of wire.

The first version of the branch judged each choice by every pin on the branch's root net, and so also by the root
buffer's input, whose slew the chip's driver at the clock port sets (47.0 ps on estimated wires). Every choice then
missed its 45 ps aim, and the search fell back to the choice with the least slew, whatever its arrival: the west and
east groups came 20 to 25 ps late (T2 and T3). The committed version leaves inputs on the port's net out, takes a
``BUFx24`` root (the same 2.2 fF on the port's net as ``BUFx12f``, sharper edges on the 26 fF root net), aims at 50 ps
on estimated wires (speed-5's routed output slews were up to 8% over the tables', which leaves 60 ps for routing) and
searches the groups twice, since they share the root's net. Its tree stage printed, for ``core_clk``:

.. code-block:: text

   post_cts: west branch of core_clk: 1 delay stages (BUFx6f), trunk BUFx16f, mean arrival 205.2 ps for a target of 205.3 ps, worst slew 47.2 ps at macro_clock_delay_buffer_core_clk_west_1/A against 50.0 ps
   post_cts: east branch of core_clk: 1 delay stages (BUFx6f), trunk BUFx16f, mean arrival 205.9 ps for a target of 205.3 ps, worst slew 47.2 ps at macro_clock_delay_buffer_core_clk_west_1/A against 50.0 ps
   post_cts: south branch of core_clk: 2 delay stages (BUFx6f), trunk BUFx12, mean arrival 204.6 ps for a target of 205.3 ps, worst slew 47.2 ps at macro_clock_delay_buffer_core_clk_west_1/A against 50.0 ps
   post_cts: worst slew on the core_clk register-file branch 47.2 ps at macro_clock_delay_buffer_core_clk_west_1/A against an aim of 50.0 ps

T4 is the layout of commit ``8dcf7d9``'s settings; ``make grade-final`` in the grade's own folder gave the same DEF
byte for byte (sha256 ``d657e2aec3e8``). Its worst tree pin is the input of a leaf buffer behind a clock gate,
``clkbuf_leaf_0__08035_/A`` at 57.9 ps, driven by a ``BUFx5`` with 16 fF; the tree builder chose that buffer, and
nothing in the flow sizes it again.

Release 1.0's flow, whose tree-stage scripts changed in the same commit, rebuilt its layout byte for byte
(``make final`` in a copy of its folder: DEF sha256 ``f42ec9f721fd``).

The layout figures take a new setting in the same commit, ``FIGURES_UNEXCUSED``, whose items the pending list may not
excuse. Release 1.2's checks now read the pending list except for utilization, so its clock slew is a listed miss as on
releases 1.0 and 1.1. On release 1.2's layout the check passed with ``FIGURES_UNEXCUSED=utilization`` (clock slew
108.0 ps printed as a listed miss) and failed with ``FIGURES_UNEXCUSED=utilization,clock_slew`` (one miss, exit 2).
