Design review
=============

The plan was reviewed twice before and during design work by working concrete cases through it. Each failing case
below holds for the plan as first written, and each row names the fix and the test or run that covers it. Bench runs are named by their plusargs (``bench test=contention`` is the run
``+test=contention`` of the top-level testbench). Every bench run and model named here passes on the frozen RTL.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - A ``WRITE`` is appended to the only waiter N while the holder's release, one cycle behind, reads N at the edge at
       which N's next pointer is written. The release grants N with a stale next pointer, so the appended waiter is
       lost and its node leaks.
     - high
     - Node writes, whole or masked, are forwarded into P3's node data, matched on node index.
     - bench test=contention (append and pop on one line at offsets 0 to 3); pipeline model
   * - DR-02
     - Two requests for one line both name host C as a sharer. C is snooped twice, its first acknowledgement frees the
       tracker entry, the entry is reused for another line, and C's second acknowledgement clears a bit there, whose
       writer is then granted while C holds the line.
     - high
     - Hosts already pending are not snooped again; a tracker entry is freed only with nothing pending and nothing to
       send.
     - bench test=contention (repeated sharers, tracker reuse); message model
   * - DR-03
     - A ``LOCK`` allocates a way in P3. The operation three behind on the same set reads at the edge at which the write
       lands, after forwarding has ended, finds no entry, and a second host is granted the line.
     - high
     - The forwarding window covers every operation whose read was sampled at or before the edge at which the write
       lands.
     - bench test=contention (same-set spacing 1 to 4 cycles); pipeline model
   * - DR-04
     - An append rewrites only the old tail's next pointer by mask, so a single node parity bit goes wrong and about
       half of all pops report parity errors in clean traffic.
     - medium
     - The entry keeps the tail body's parity, and the masked write sets the node's parity bit from it and the new
       next pointer.
     - every bench run checks ``PARITY_ERRORS`` stays 0 in clean traffic; bench test=errors injects node and entry
       errors through ``ERR_INJECT``
   * - DR-05
     - R1 (``LOCK``, line L) finds its set full in P2 and is replayed while R2 (``WRITE``, L, no sharers) is in P1. R2
       finds no entry and is granted first.
     - high
     - Younger requests to the set in P1 or P2 are replayed too, in order, and later requests to that set follow the
       replays into the queue (see W-13).
     - bench test=full (full set and full tracker, then same-line requests); pipeline model
   * - DR-06
     - With TCK stopped and ``tap_trst_n`` low at power-up, a synchronously reset TAP comes up with random registers,
       and test mode may come up set.
     - high
     - The TAP controller and registers reset asynchronously from ``tap_trst_n`` and are not scanned.
     - four-state reset simulation with TCK held low; bench test=tap (TAP reset alone)
   * - DR-07
     - BIST started while a ``LOCK`` is held with a waiter and a tracker entry live wipes the tables; the waiter is never
       granted and a later ``LOCK`` is granted beside the first holder. A waiting replay can also keep a start from
       completing.
     - high
     - A start is accepted only on an idle slice, else refused with a status bit. After BIST the sets, free bitmap,
       tracker and grant queue are cleared.
     - bench test=bist (starts from TAP and AHB-Lite in mid-traffic, idle, and both at once)
   * - DR-08
     - ``core_rst_n`` falls in mid-cycle while the registered ready is still high, so the crossbar completes a transfer
       that the reset discards. After a fabric reset the first AHB address phase comes before the register file is out
       of its synchronizer and is lost with OKAY.
     - high
     - The core reset is synchronized on both edges and ready falls one edge before the logic enters reset. The AHB
       front end leaves reset with HRESETn and holds HREADYOUT low until the register file is ready.
     - bench test=resets (each reset alone in mid-traffic, an access in the first cycle after each)
   * - DR-09
     - The 1149.7 adapter's command parts are data-register scans of 3 and 16 shifts ending in Update-DR; capturing the
       current value does not stop them from overwriting the selected control register.
     - high
     - A control register is written only when at least its length (32) was shifted (see R2-5).
     - bench test=tap (two zero-bit scans, then scans of 3 and 16 shifts with each control register selected)
   * - DR-10
     - A core reset clears the core's start-edge detector while the TAP's start bit stays 1, so a finished run starts
       again, or a start written during the reset is lost.
     - medium
     - Each source passes its start by four-phase request and acknowledge, and the core's acknowledge survives the
       core reset. A start whose request falls before the core's decision is withdrawn, and the start fields have no
       reset at either source.
     - bench test=bist (core reset during and after runs from each source); revision D's bench test=bist_resets
       (resets of each source around a start)
   * - DR-11
     - With VDD and VSS alternating on the 50 um bump array, each rail's bumps are 71 um apart, and the ten macros alone
       drop about 3.5% with one source point per bump.
     - high
     - Each bump feeds the M9 straps over its pad footprint; the M8 and M9 mesh is sized from a drop run on the first
       placed design; clock gating keeps logic power down.
     - static IR run on the placed design and at every full pass (runs/)
   * - DR-12
     - A replay waiting on a full tracker held every new request, and fixed priority put many responses ahead of
       requests, so an uncontended request to another set could wait without bound.
     - high
     - No request is held at the port for a replay, and later requests to its set follow it into the replay queue
       (see W-13). The three ports are served round-robin behind wake and replay.
     - bench test=workload figure ``uncontended_latency_cycles``; bench test=full (replay pending, uncontended requests
       to other sets); revision D's bench test=progress
   * - DR-13
     - At 175 by 110 um the outline leaves about 185 um2 free at 50%, while hold buffers, scan, tree and repair add 8 to
       24% to the cells.
     - medium
     - The outline is fixed at RTL freeze from the first routed design's area.
     - utilization check on the first routed design
   * - DR-14
     - A hand-built ``core_clk`` trunk with gated branches was seen at 84 ps of skew over 72 gates against a 30 ps
       target.
     - medium
     - The tree builder balances every register from the pin, clock gates included; the SRAM clock pins get a branch
       of their own with a designed lead (specification, section Clock tree).
     - ``make check-layout-figures`` by skew group; sign-off's clocks check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - With every tracker entry in use, requests with sharers to three different sets are accepted in consecutive
       cycles. Each fails in P2 and needs a replay, but the replay queue was only as deep as P1 to P2, so the third
       accepted request is lost or overwrites another.
     - high
     - A port request enters P1 only when the replay queue has a slot for it and for every request in P1 or P2; the
       queue is four deep.
     - bench test=full (three requests with sharers to three sets while the tracker is full); pipeline model
   * - R2-2
     - A ``LOCK`` accepted one cycle before a BIST start is still in the skid buffer or P1 when the idle test passes; BIST
       or the init sweep then clears its entry, and a second host is granted the line.
     - high
     - On a start the core first drops every ready and drains the skid buffers and pipeline, then tests for idle, and
       refuses the start if the slice is not idle.
     - bench test=bist (``LOCK`` accepted the cycle before a start)
   * - R2-3
     - After a core reset, a response to a snoop sent before the reset names a tracker entry that has since been reused
       for another line with the same host pending, and releases that write early.
     - high
     - The crossbar discards snoops and responses from before a core reset as part of the reset's specified length;
       the slice also checks the response's set and low tag bits against the entry's line.
     - bench test=resets (responses delayed beyond the init sweep)
   * - R2-4
     - A pending host answers its snoop, reads the line again, and is named as a sharer by a later ``WRITE`` before its
       acknowledgement is processed. It is not snooped again, and both writes are granted while it holds a copy.
     - high
     - A pending host whose snoop was already sent is marked for a second snoop, sent after its first acknowledgement,
       and stays pending until the second.
     - bench test=contention (sharer named again after its snoop was sent); message model
   * - R2-5
     - With several TAPs in series behind the 1149.7 adapter, a 32-bit control register is shifted 32 + 7 times, so an
       exact-length rule never writes it and test mode and TAP-started BIST cannot be reached.
     - high
     - Written at Update-DR when at least its length was shifted, by a saturating count; scans of 0 to 31 shifts still
       change nothing.
     - bench test=tap (39-shift scan through seven bypassed TAPs)
   * - R2-6
     - With a two-flop synchronizer on the TRST release, the TAP ignores the first TCK edges after TRST and is left in
       Run-Test/Idle when its controller expects Shift-IR.
     - high
     - Every TAP flop resets directly from ``tap_trst_n``; TMS is specified high across the release.
     - bench test=tap (TMS 0,1,1,0,0 right after the release reaches Shift-IR)

Found during the work
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W-1
     - A ``LOCK`` holder sends its release, reads the line again, and another host's ``WRITE`` naming it is served
       before the release. The plan leaves the holder out of the snoops, so the ``WRITE`` is granted while the holder
       keeps its new copy. Found by the message model.
     - high
     - A holder that a request names is marked pending at once and snooped after its own release.
     - message model; bench test=contention (case holder re-read)
   * - W-2
     - Two back-to-back requests each need a new tracker entry and one is free. P2 checked the registered tracker, so
       both passed the check and the second found none in P3. Found by the pipeline model.
     - high
     - The P2 resource check sees the tracker and free bitmap as P3 leaves them in the same cycle.
     - pipeline model; bench test=full (case tracker allocation bypass)
   * - W-3
     - A host whose first snoop was stalled in the snoop output stage was named again by a request and marked for a
       second snoop, although its first had not been sent. Found by the bench.
     - medium
     - The tracker and the response check treat the output stage as not sent.
     - bench test=contention (case repeat snoop, with ``xbar_snoop_ready`` held low)
   * - W-4
     - A BIST start that reached the controller during the init sweep after a run was taken once the sweep ended and
       ran again, instead of being refused as busy. Found by the bench.
     - low
     - A run stays in service until its sweep ends.
     - bench test=bist (TAP start in mid-run and just before the sweep ends)
   * - W-5
     - Synthesis mapped the core reset's test-mode bypass with a consensus term, so with test mode held at 0
       ``core_rst_n`` still reached about 2,270 core pins past its synchronizer. Found by sign-off's crossings check.
     - high
     - The bypasses are built from fixed cells behind a wrapper (``grimma_test_mux``).
     - sign-off crossings check
   * - W-6
     - Scan stitching handed five ``scan_out`` ports the last flop's net, which also feeds logic, so the ports had no
       buffer of their own. Found by sign-off's electrical check.
     - low
     - The tree hook buffers every output port that lacks a buffer.
     - sign-off electrical check
   * - W-7
     - An M5 track ran through each M4 pin column of the east register files, and the first detailed route left 1,424
       violations there.
     - medium
     - M5 is blocked over such columns during routing.
     - router check in every full pass (runs/route-1.rst)
   * - W-8
     - The skew figure of the layout checks counted the tracker's and free list's clock-gate pins as registers, so
       the gates' early arrival (about 127 ps at SS) read as a 53 ps register spread.
     - low
     - The check measures skew groups, with clock gates left out as inner nodes of the tree.
     - ``make check-layout-figures`` (fault ``weak_fabric_leaf`` shows a group over its target failing)
   * - W-9
     - Each register file's clock buffer hung on the nearest leaf's input net. Four of them, with about 100 um of
       wire, loaded one branch of the register tree, whose leaves then arrived 25 to 35 ps late (48.7 ps of register
       spread at SS), and the macros came 6 to 45 ps after the registers' mean.
     - medium
     - The register files are clocked from a branch of their own, sized to a designed lead.
     - ``make check-layout-figures``, register-file lead and ``core_clk`` register skew at SS and FF
   * - W-10
     - Instances and nets of the same name (a buffer and the net it drives) made the router's parasitics file
       unreadable for those nets, and the flow's own timing then took them as ideal wires. Seen on the first
       macro clock branch, whose lead read 30 to 50 ps too large.
     - medium
     - Flow scripts name new nets apart from their cells; the timer's parasitics warnings are read in each run.
     - ``make check-layout-figures`` on the routed design
   * - W-11
     - The snoop order queue has 48 places behind a 6-bit read pointer, so the RTL reads an undefined value past its
       end. The pointer never leaves the 48 places, but the equivalence checker's reference carries the x, and with
       every x matched to every value the checker found no relation between the registers.
     - low
     - The equivalence job takes the reference's x there as any value and stops on an x anywhere else. The RTL is
       frozen and was not changed.
     - ``make equivalence`` in CI
   * - W-12
     - With the ``core_clk`` period more than about twice the ``fabric_clk`` period, the event lanes' return to zero
       after a fabric reset arrives after the fabric side's ignored edges, and a counter reads up to about five
       events too many (seen at a 0.60 ns fabric period against 1.25 ns). The specified clocks are 1.25 and 2.5 ns.
     - low
     - Release 1.0: the interface document bounds the ratio. Revision B replaces the fixed hold by a four-phase
       handshake with the core (specification, section *Resets*), and the interface document drops the ratio.
     - revision B's bench test=counter_restart, whose W-12 round (0.60 ns against 1.25 ns) and rounds at core periods
       of 2 to 10 times the fabric period fail on release 1.0's RTL and pass on revision B's (run eco-1)
   * - W-13
     - Hosts 1 to 4 each hold a ``LOCK`` on a line of set S, which is then full. Host 5's ``LOCK`` for a fifth line
       of S waits as a replay, and host 6's ``WRITE`` to S is held behind it at the head of the in-order request
       port. Hosts 1 to 4 then each ask for a line of another set before they release their lines of S, and none of
       those requests is ever issued. A full tracker blocks the port in the same way. Found in simulation of
       revision C.
     - high
     - Revision D holds no request at the port for a replay. A port request to a set with a replay waiting is issued
       with a flag and replayed by P2 behind the older entries, armed to retry, and the queue's age matrix keeps the
       set's order. The hazard is a request passing an older one of its set (DR-05). The flag is taken from the
       queue's waiting entries in the issue cycle, and a replay that is in P2 or P3 then replays the port request
       through the younger-request path. The port waits only for room in the queue, which with three requests
       waiting still issues one every third cycle, so the interface document guarantees progress for traffic with
       at most three waiting and no host that waits on itself.
     - revision D's bench test=progress (the case above, the same with a full tracker, and random traffic within the
       progress condition), which fails on revision C's RTL; bench test=full (replay order, ``REPLAYS`` 2); the
       pipeline and message models, which report a grant out of order without the new rule

Third review (revision B)
-------------------------

The counter restart of revision B was reviewed before its RTL patch was written, by working cases through a
simulation model of the proposed control, the unchanged event counter and a synchronizer that takes a bit changing
near an edge at that edge or the next, at random and bit by bit. The model, its scripts and its results are in
``model/counter_restart``. Core periods ran from 0.25 to 10 times the fabric period, with fabric resets in every phase
of the clear, core resets during and after them, back-to-back fabric resets of minimum length, counter writes in
every cycle of the restart and power-up from an unknown state. Normal restarts met the proposed bounds at every
ratio, and no counter read too many.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - Power-up with both resets low from time 0, a fabric reset of 4 cycles and a core reset of 16. The fabric side of
       the handshake has no reset and takes its state from the core reset's clear of the acknowledge, which has not
       crossed back when the register file leaves reset. The counters read unknown for good in a four-state run (at
       every ratio from 0.32, the specified clocks included), and in 248 of 13,600 two-state runs from random states
       a counter read too many (757 against at most 718 at a ratio of 2).
     - high
     - The interface document asks at power-up for ``fabric_rst_n`` to stay low until 5 ``core_clk`` plus 4
       ``fabric_clk`` cycles after ``core_rst_n`` falls. Two RTL alternatives were tried in the model and both
       counted too many.
     - review model: no unknown and no count too high in 240 four-state power-up runs that keep the rule; unknown in
       98 of 576 that break it; the four-state reset check of revision B (make check-reset-x)
   * - R3-2
     - A core reset of 24 core cycles that starts 26 ns after a fabric reset's release, at a core period of 10 fabric
       periods. The core reset clears the acknowledge, so the restart waits for the core, and events went uncounted
       up to 29 core cycles after the release (a counter read 319 against at least 327).
     - medium
     - The bound counts from the end of an overlapping core reset when that is later.
     - review model, 6,800 runs with core resets during and after the fabric reset; revision B's bench
       test=counter_restart (core reset rounds)
   * - R3-3
     - A ``fabric_clk`` period of 15.5 ``core_clk`` periods with an event every core cycle. The 4-bit Gray lanes wrap
       between two fabric samples and a counter read 2,985 against at least 6,147. It holds for release 1.0 too.
     - medium
     - The interface document asks for a ``fabric_clk`` period below 14 ``core_clk`` periods.
     - review model (passes at 14.5 periods, fails at 15.5 and 16); revision B's bench test=counter_restart (a round
       at 14 core periods to the fabric period)
   * - R3-4
     - The proposed bound had two tiers, 8 plus 8 cycles and 12 plus 12 for a reset during a restart. Software cannot
       see whether a restart is in progress, and a reset during a restart at a core period of 15 fabric periods needs
       more than 8 plus 8.
     - low
     - One bound of 12 ``core_clk`` plus 12 ``fabric_clk`` cycles after the later of the release and the end of an
       overlapping core reset. The worst case measured reached 0.71 of it.
     - revision B's bench test=counter_restart, judged against that bound
   * - R3-5
     - The proposal kept a flop, ``clear_again``, that re-cleared the lanes after a fabric reset arriving while the
       last acknowledge was still up. A model without it passed every case (9,836 runs), because the counts use only
       differences, so the re-clear changed no count.
     - low
     - Dropped. A new request now waits for the last acknowledge to fall, and ``counter_rebase`` follows the request
       and ``clear_dropped`` alone. The flop ``clear_dropped`` is needed: a model without it counted too many in 621
       runs.
     - review model (the control without ``clear_again``, all cases)

Review of the 900 MHz grade
---------------------------

The grade's part of the plan and its limits were reviewed against the budgets in one pass, with release 1.2's
measured figures, before the work was planned. Four faults were shown, and the plan was fixed. Left open by that
review was whether capture mode relates ``core_clk`` and ``fabric_clk``; the specification (section *Speed grade at
900 MHz*) keeps them asynchronous.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SG-01
     - At 1.111 ns the paths into the register files are at about -86 ps and those out of them at about -20 ps.
       Moving the 50 ps lead 33 ps later leaves both near -53 ps, each picosecond taken off it comes back as hold
       delay on the 1,436 register-file inputs, and P2's path between register files gains nothing from it.
     - high
     - The lead stays at 50 ps unless the grade's paths show margin out of the register files. The budgets into, out
       of and between the register files are stated, threshold swaps and sizing come first, and the RTL study of P1
       and P2 runs beside the first layout.
     - run speed-1 (revision B by path group: into -96.0 ps, out -19.1 ps, between -18.8 ps; register-file hold at
       FF); the register-file lead in the grade's layout figures (``make grade-checks``)
   * - SG-02
     - Release 1.2 leaves 97 um2 under the 50% ceiling and reached it only by its recovery. One ``HB1xp67`` on each
       register-file input takes 84 um2, and one ``HB2xp67`` each puts the die at 50.04% before any setup repair.
     - high
     - Threshold swaps, which cost no area, before sizing. Hold repaired with the kit's delay cells and checked on
       routed parasitics in the grade's own flow. The die and pins stay, and utilization would be the listed miss
       after three attempts.
     - the goal on cell area (at most 5,884.3 um2) in ``grimma_op_900``; the utilization in the grade's layout
       figures
   * - SG-03
     - "Within 5% of the period" at placement accepts -55 ps, but revision B lost 56 ps from placement to the tree
       and 33 ps to sign-off, so such a layout ends near -86 ps.
     - medium
     - Placed timing at SS of at least +35 ps before detailed routing.
     - the grade's placed slack in its run records (setup repair aims 45 ps past the period from placement on)
   * - SG-04
     - The lock held only the die's area, so a 176 by 97.7 um die (1.8:1) passes every locked limit and does not fit
       the chip's place for the slice.
     - medium
     - Locked goals on the die's width and height, and a frozen check of ports, pins, pin order and outline
       against release 1.2's layout.
     - sign-off's goals and frozen check in ``grimma_op_900``; ``make check-pin-order`` on the grade

Review of the clock-branch ECO
------------------------------

The plan for rebuilding release 1.2's register-file clock branch was reviewed against release 1.2's measured leads
and hold ends and against release 1.3's branch, before the ECO was written. Two faults were shown, and the plan was
fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CB-01
     - One arrival target cannot hold both corners. Release 1.3's branch of the same structure came out 0.4 to 4.6 ps
       early at SS and 2 to 7 ps late at FF against its one lead. Matching release 1.2 at SS can take up to 11.5 ps of
       FF lead, which fails hold into a macro at the +1.6 ps end, and matching it at FF can take the +49.1 ps path
       into a macro below +44 ps. The risk is on the paths into the macros; those out of them keep about 170 ps of
       hold.
     - high
     - A window for each macro clock pin against release 1.2's own lead: at FF no less, at SS at most 5 ps more, both
       inside the specification's lead. Delay stages are chosen for their delay at both corners, with a stage for one
       leaf where its group cannot meet both windows, and the windows are judged on estimated wires before routing
       and on extracted wires after it.
     - run clock-1 (lead per macro pin at SS and FF, FF hold and SS setup of the macro-input ends, before and after);
       the lead window item of the layout figures on the ECO's layout
   * - CB-02
     - Mended hold ends and new cells need nets and sites that a fully frozen routed database does not give. Release
       1.2 already has an end at +1.6 ps, delay cells go on data nets at macro inputs, and after fill no site is free.
     - medium
     - The frozen table excepts the branch's cells, the delay cells and the fill, which leaves the rows and comes back
       around the change. New cells go beside the pins that they drive or delay, and their area fits the 97 um2 under
       the ceiling. Nets of mended ends are rerouted and counted.
     - the frozen table and goals of ``grimma_op_revb_clock_branch``, set before the ECO ran (run clock-1); the
       cell-area goal and the utilization check

Review of the spare cells and the metal-only change
---------------------------------------------------

Four faults were found in the plan for release 1.5's spare cells and release 1.6's metal-only change before the
flow was written, against the grade's area and release 1.4's setup floor. The plan was fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP-01
     - The spares take about 56 um2. With the specification's FF lead window alone (27 ps within 10 ps) a lead of
       17 ps passes, and each picosecond below the grade's 20 ps comes back as hold delay on the 1,436 register-file
       inputs, up to 84 um2 with an ``HB1xp67`` on each. On release 1.2's 5,787 um2 with the branch's 10 um2 that is
       5,938 um2, 50.3% of a die that cannot grow.
     - high
     - An area tally from the grade's fresh layout (at most about 5,831 um2 with the spares), the FF lead held to at
       least 20 ps, the core islands dropped to one flop each before anything else if the first routed layout is
       over, and the spares' area reported on its own line.
     - the cell-area goal and the utilization item of ``grimma_op_revb_spares``; the lead bound at FF and the spare
       item (spares' area) of the layout figures on release 1.5
   * - SP-02
     - Release 1.4's +44 ps setup floor came from release 1.2's +49.1 ps with the SS lead allowed to rise by at most
       5 ps. Allowing any lead up to the window's 60 ps leaves the paths into the register files about 5 ps under
       +44 ps.
     - medium
     - The SS lead at most 55 ps beside the setup floor, both judged.
     - the setup goals at SS in every mode of ``grimma_op_revb_spares``; the lead bound at SS in the layout figures
   * - SP-03
     - The management controller reads the slices over AHB-Lite, where revision C kept revision B's ``ID``
       (32'h4752_0001). Firmware that polls ``STATUS`` bit 5 on a revision B part reads 0 for ever and misses every
       protocol and parity error, with no way to learn that it must read the counters.
     - medium
     - Revision C's ``ID`` reads 32'h4752_0003 (one bit, made in metal like the IDCODE bit), its low half equal to the
       IDCODE's version field, and the integration notes say how software tells the revisions apart.
     - revision C's bench test of ``ID`` and IDCODE, and the same reads on release 1.6's final netlist
       (``check-revision``, with the planted fault of the IDCODE bit left as revision B's)
   * - SP-04
     - The TAP island held plain scan flops, which have no reset pin. A later TAP control bit made from one could only
       reset through D on a TCK edge, so after ``tap_trst_n`` with TCK stopped it keeps its old value and test logic
       can stay enabled in functional operation.
     - low
     - The TAP island's two flops are the kit's asynchronous set and reset flop with both tied inactive, outside the
       chains.
     - the spare item of the layout figures on release 1.5 (cell kinds and clock of each island, ties)

Review of the tall derivative
-----------------------------

The plan for release 1.7, revision C laid out anew in a tall outline, was reviewed against the requirements and
against release 1.2's floorplan, clock and power plans. Five faults were shown, and the plan was fixed as below. The
review left the heights of the north band and the macro block to the design, and the specification derives them
(section *A tall derivative*, *Floorplan*). It also left open where the chip's bump array lands on the block.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - TL-01
     - The specification's outline is 1.6:1 with the long side east-west, and no target may be relaxed. The tall die
       (103.68 by 165.888 um, 0.625:1) fails every outline check that judges each level against that outline, and
       reads as a relaxed target.
     - high
     - The tall outline is the derivative's own requirement, given in the specification beside the block's outline,
       which it does not change. Release 1.6 stays the product in the wide outline. Each level's outline and edges
       are judged against its own, and the locked limits hold the tall die's width and height.
     - sign-off's die width and height goals in ``grimma_op_revc_tall``; the floorplan check on release 1.7's placed
       and final layouts against the tall outline, and on release 1.6's against the wide outline, unchanged
   * - TL-02
     - Eight tall slices abutted at 103.68 um meet the chip's 50 um bump array at eight phases, 3.68 um apart (0 to
       25.76 um), since 50 um does not divide the width. A grid sized at one phase can be fed by bumps 48.9 um from an
       edge in another slice.
     - medium
     - The M9 straps are offered whole as supply pins, so a bump feeds the straps that it lands on. The grid is sized
       for the worst phase, and the project's IR check judges the drop at all eight phases at 1.25 times the
       workload's power with sign-off's register-file power and fails above 3% (2.4% at the workload's power).
     - sign-off's IR check at the block's own pins; the project's IR check at the eight phases (``make
       tall-ir-phases``), seen to fail on release 1.6's layout with VSS's M9 straps taken out and on run tall-1's
       grid (3.60% at phase 14.72 um against 3% at 1.25 times the power); the kept grid's worst phase 2.77% (run
       tall-2)
   * - TL-03
     - The farthest registers stay 134.8 um from a root at the die's centre, but the trunk from the north pin grows
       from 51.8 to 82.9 um, so the path from the pin to the farthest leaf grows from 186.6 to 217.7 um. The crossbar
       outputs leave from registers under the north pins with 562.5 ps (1,250 ps less 650 ps and 37.5 ps of
       uncertainty), and the plan did not recheck them against the longer insertion delay.
     - medium
     - The insertion delay is estimated from the pin before the tree is built, and every crossbar output is checked
       against its budget on the first tree.
     - run tall-1 (insertion delay estimated at 292 ps at SS before the tree, 266.5 ps in sign-off; worst crossbar
       output +211.4 ps at SS on the first tree); sign-off's port timing
   * - TL-04
     - The plan put the tracker and the snoop scheduler below the macro block, north of which lie 83 um and the
       crossbar pins. The 49 snoop output bits and ``xbar_snoop_ready`` then cross about 71 um of macro block, with
       repeaters only in the 45 um centre column, inside the same 562.5 ps, while every other crossbar interface ends
       in the north band.
     - medium
     - The snoop scheduler's output and spare registers, which ``xbar_snoop_ready`` steers, stand under the snoop
       pins. The tracker and the scheduler's queue are left to the placer: a placement region acts as a fence, and
       fencing whole units in the north band kept out the synthesized logic between them and cost up to 470 ps of
       setup at placement. The tracker settles at the band's south edge and the queue south of the block.
     - run tall-1 (the placement tries, the 49 output registers at most 18.7 um from their pins against 40.7 um in
       release 1.6, every crossbar port's slack on the first tree); sign-off's port timing of the crossbar at SS
   * - TL-05
     - ``fakeregfile_64x64`` has all its pins on M4 along one 28 um side, at x = 0 in R0. With the two grant-queue
       macros side by side and the engine north of them, no pin faces the engine, and the 416 nets must turn north in
       a gap of about 11 um or climb over the macros, whose M5 carries the macro straps.
     - medium
     - The grant engine stands between the two grant-queue macros, the west one mirrored so that both pin sides face
       it, as in release 1.2.
     - macro orientation in the floorplan check; the global route's congestion at the grant queues (run tall-1: one
       gcell edge one track over at the west queue's pins, cleared by the router)
