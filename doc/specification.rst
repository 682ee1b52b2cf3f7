Grimma-OP specification
=======================

Grimma-OP is one slice of the line-lock ordering point of a CXL 3 shared-memory appliance. The appliance serves eight
hosts from pooled DRAM through eight such slices, interleaved by line address. A slice sits between the host crossbar
and a memory controller. It orders conflicting writes to shared lines: a write is granted only after every host that
holds the line has acknowledged a back-invalidate, and later writers queue behind it. The block ``grimma_op`` is built
flat in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with about 48,000 cells and ten two-port SRAM macros, full scan, a
March C- memory BIST and an IEEE 1149.1 TAP.

What is seen at the ports and registers, with every field map, is in the interface document (*Grimma-OP interface*).
This page explains how the slice works and why it is sized as it is.

Addresses and operations
------------------------

The pool holds 128 TiB of 64-byte lines, so a line address has 41 bits. Bits [2:0] select the slice, bits [9:3] the
set and bits [40:10] form the 31-bit tag. A slice tracks lines in a 4-way, 128-set lock table. An entry exists only
while a line has a ``LOCK`` holder, waiters or hosts that still owe an acknowledgement, so the table holds the
lines under contention, not every line that was ever written.

There are two request opcodes. A ``WRITE`` is an ordered write: once granted, the slice forgets it, because the memory
controller executes grants in queue order. A ``LOCK`` is held by its host until that host sends a release. Both wait for
back-invalidate acknowledgements and queue behind earlier writers in the same way.

For example, host 2 sends ``WRITE`` to line L with sharer vector 0b0001_0100 (hosts 2 and 4). Host 2 is the requester,
so only host 4 is snooped. L gets an entry with host 4 pending and the request as its only waiter, and a tracker entry
sends the snoop. When host 4's response arrives, nothing is pending and nobody holds L, so the waiter is granted, the
entry and the tracker entry are freed, and the grant goes to the memory controller.

The rules in full are in the interface document's section *Operations*. Three of them deserve a word here.

* Hosts already pending on a line are not snooped again, so every snoop gets exactly one acknowledgement. Otherwise
  a second acknowledgement could free a tracker entry that was already reused for another line (DR-02). The
  exception is a host whose snoop has already been sent and which is named again: it may have taken a new copy after
  it answered, so it gets a second snoop after its first acknowledgement and stays pending until the second.
* A response is accepted only if its tracker entry is in use, the set and low tag bits that it echoes match that
  entry's line, and its host is pending. A late response from before a core reset therefore cannot release a write to
  another line, as long as the crossbar discards stale responses over the reset as the interface requires.
* A ``LOCK`` holder is normally left out of the snoops, since it is writing the line and drops its copy when it
  releases. The message model found the case where that fails: the holder sends its release, reads the line again,
  and another host's ``WRITE`` naming it is served before the release. So a holder that a request names is marked
  pending at once, and its snoop goes out after its own release has been served.
* One operation grants at most one waiter. A second grantable waiter is granted by a wake, an internal operation that
  the arbiter issues ahead of the ports.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - contents
   * - ingress
     - core
     - three port skid buffers with registered ready, the arbiter (wake and replay first, then round-robin over the
       three ports), grant-queue credits
   * - lock pipeline
     - core
     - stages P1 to P4, forwarding, parity checks, the init sweep
   * - lock table
     - core
     - four ``fakeregfile_128x64``, one per way, addressed by set
   * - wait list
     - core
     - four ``fakeregfile_128x64`` as four banks of 128 nodes, with a 512-bit free bitmap in flops
   * - back-invalidate tracker
     - core
     - ``TRACKER_DEPTH`` entries and the snoop scheduler
   * - grant engine
     - core
     - 64-entry queue in two ``fakeregfile_64x64`` (low and high halves of each grant), bypass register when empty
   * - pass-through
     - core
     - 288 flops between ``neighbor_wdata_in`` and ``neighbor_wdata_out``
   * - register file
     - fabric
     - AHB-Lite slave, control and status, 32-bit event counters
   * - memory BIST
     - core
     - one March C- controller for all ten macros, per-macro result registers
   * - TAP
     - TCK
     - IEEE 1149.1 controller, IR, BYPASS, IDCODE, BIST_CTRL, BIST_STATUS, SCAN_CTRL
   * - clock and reset
     - each
     - reset synchronizers, synchronizers, clock gates and the test-mode and BIST-select keep buffers, all behind
       wrappers

Memory layouts
~~~~~~~~~~~~~~

.. list-table:: Lock-table entry (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - [30:0]
     - tag
   * - [31]
     - holder valid
   * - [34:32]
     - holder host
   * - [43:35]
     - wait-list head node
   * - [52:44]
     - wait-list tail node
   * - [60:53]
     - pending-acknowledgement vector
   * - [61]
     - list valid
   * - [62]
     - parity of the tail node's body (the node without its next pointer)
   * - [63]
     - even parity over the entry

.. list-table:: Wait-list node (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - [8:0]
     - next node
   * - [11:9]
     - host
   * - [42:12]
     - tag
   * - [46:43]
     - opcode
   * - [62:47]
     - transaction id
   * - [63]
     - even parity over the node

An append writes the new node whole and rewrites only the old tail's next pointer and parity bit, by write mask. The
new parity bit is the tail body's parity, kept in the entry, XOR the parity of the new next pointer, so parity stays
right without reading the old tail (DR-04).

A tracker entry, in flops, holds its set and way, the hosts still to be snooped and the hosts marked for a second
snoop. It is freed when its line has nothing pending and nothing left to send.

Lock pipeline
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - P0
     - port skid buffers, registered ready
   * - P1
     - arbitration; the chosen operation's set drives the lock-table read address
   * - P2
     - entry data from the macros or forwarded, tag compare, hit and way, resource checks, node read address for a
       grant
   * - P3
     - node data, the new entry, lock-table and wait-list writes, grant, tracker update, wake
   * - P4
     - grant into the queue or the bypass register, then the output register

Each lock update reaches the next operation on the same set in the following cycle by forwarding from P3 into P2.
The forwarding window covers every operation whose lock-table read was sampled at or before the edge at which the
update's write lands, because a read and a write of one address at the same edge are never relied upon (DR-03). Node
writes, whole or masked, are forwarded the same way into the node data that P3 uses, matched on node index, so a pop
right after an append sees the appended node (DR-01). The pipeline never stalls for a same-set hazard.

The same-set loop runs from the P3 update through the P2 compare. Tags and the set-equal select come from registers,
and only the late fields (head, holder, pending) ride the late path. The plan's estimate for this loop was about
970 ps at SS in LVT, against a 1,250 ps period less 37.5 ps of uncertainty and 5% derate, so it is the first path to
watch at placement.

Replays
~~~~~~~

A request that finds no free way, node or tracker entry is replayed. When P2 decides a replay, every younger request
to the same set already in P1 is replayed too, in order, into the replay queue. A port request to a set that has a
replay waiting in the queue is replayed behind it as well, so no later request passes an earlier one on a line
(DR-05). The queue compares the set of the request at the head of the port with its waiting entries, and the result
travels with the request as a flag (``p2_behind``), so P2's decision gains no compare. A replay that is in P2 or P3 is
not counted as waiting, because the pipeline replays a younger request behind it if it misses again. The request port
waits only for room in the queue, and a replay never holds up requests to other sets (DR-12, W-13). A replay that
found no free way, no free node at all or no free tracker entry is retried after the next release, response or wake
leaves P3, because only those free such resources. A replay that missed only because a bank's ready free node was
still being refilled, or that was replayed only to stay behind an older replay of its set, is retried at once. Waiting
for a release there could hang the queue once traffic stops.

A port request enters P1 only when the replay queue has a free slot for it and for every request already in P1 or P2.
Requests to different sets can all fail in P2 in consecutive cycles, so a queue that only covered one set's replays
could overflow and lose an accepted request. The queue is four deep, which lets a stream of requests run at one per
cycle while it is empty. With three requests waiting, the slot kept for the port still lets one request issue every
third cycle, and a fourth waiting request stops the port until one of them is served. This is where the interface
document's limit of three waiting requests for progress comes from (section *Latency and throughput*).

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models, run by ``make model``, check the protocol before and beside the RTL. The message model takes one
operation at a time with hosts that re-read lines at any time. The pipeline model takes one ``core_clk`` cycle at a
time with the lock table, nodes, free bitmap, tracker, replay and wake queues and grant-queue credits. Their sizes,
what they leave out and their results are in ``model/README.rst``. Besides reproducing DR-01, DR-02, DR-03 and DR-05
when a fix is taken out, they settled these rules:

* the holder rule above
* the P2 resource check sees the free bitmap and the tracker as P3 leaves them in the same cycle, with its allocations
  and frees, so two back-to-back requests cannot both take the last tracker entry
* a release, response or wake that leaves P3 in the cycle in which a replay is decided also triggers that replay's
  retry
* a response is accepted only when its host's snoop has been sent

An uncontended request without sharers reaches ``mc_grant_valid`` five cycles after its accept cycle in the pipeline
model, and six in the RTL, whose P4 output register adds one. Both are within the limit of seven.

Resets
------

The three domains reset separately. Each reset's minimum length and what it does alone are in the interface
document's section *Clocks and resets*. The reasoning behind them:

* The core flops reset synchronously or not at all, because no ASAP7 scan flop has an asynchronous reset.
  ``core_rst_n`` therefore passes through a three-stage synchronizer that acts on both edges. The ready outputs fall
  with the second stage, one edge before the logic enters reset with the third, so no transfer is accepted into logic
  that is being reset (DR-08). The minimum length of 16 cycles covers the synchronizer, the pipeline (P0 to P4 and the
  output registers) and the handshakes into the core with margin.
* ``fabric_rst_n`` is HRESETn, already synchronous. The AHB front end leaves reset with the pin and holds
  ``ahb_hreadyout`` low in the first data phase until the register file, two stages later, is out of reset (DR-08).
* ``CONFIG`` survives a fabric reset alone, because the core goes on serving with its slice id. Its three flops clear
  only while the register file is in reset and a two-flop synchronizer of the core reset, which has no reset of its
  own and so works while the register file is in reset, shows the core in reset. The clear therefore lands while the
  core is in reset or in its init sweep, with every ready low, and otherwise the core's synchronized copy changes only
  on a ``CONFIG`` write. The rule that software writes ``CONFIG`` only while no traffic is in flight is then all that
  the plain synchronizer into the core needs. That synchronizer shows a core reset at most 4 ``core_clk`` plus 4
  ``fabric_clk`` cycles after ``core_rst_n`` falls, and the register file's reset follows ``fabric_rst_n`` by two
  edges, which gives the interface document's bounds for clearing and keeping ``CONFIG``. A core reset of 16 cycles
  spans at least one fabric edge, since the ``fabric_clk`` period is below 14 ``core_clk`` periods, so the power-up
  rule clears ``CONFIG`` at every allowed ratio of the clocks. The core's synchronizer takes a new value at the second
  ``core_clk`` edge after the write, or at the third where its first stage goes metastable, and a check registers it
  one edge later, which gives the interface document's 4 edges.
* The event counters survive a fabric reset alone without a core reset. The core's event lanes are 4-bit Gray
  counters that the fabric side reads through a synchronizer and turns into differences, so a count never depends on
  the lanes' absolute value. A fabric reset starts a four-phase handshake with the core. ``clear_request`` is up while
  the register file is in reset and until the core's acknowledge comes back. The core clears its lanes while it sees
  the request, and ``counter_clear_ack`` rises at the edge of the first clear, so by the time the fabric side sees
  the acknowledge, the lanes' jump back to zero has passed the same depth of synchronizer. The fabric side then drops
  the request and ignores lane changes (``counter_rebase``) until the acknowledge has fallen again. From then on the
  lanes only step in Gray code, and nothing in the scheme depends on the ratio of the two clocks. A new request
  never rises while ``clear_dropped`` waits for the last acknowledge to fall, because a stale acknowledge would
  otherwise end the ignored time before the core's last clear. The core reset clears only ``counter_clear_ack``, so
  a core reset alone never moves the lanes, but a core reset that overlaps a restart holds the restart until the
  core is out of reset.

  After the register file leaves reset the handshake takes at most about 6 ``core_clk`` plus 3 ``fabric_clk``
  cycles (two synchronizers each way, the acknowledge flop and the registered ``counter_rebase``), and about 9 plus
  5 when a second fabric reset arrives while the first restart is still waiting for its acknowledge to fall. The
  interface document states one bound of 12 plus 12 cycles for both, counted from the end of an overlapping core
  reset where that is later, because software cannot tell the two cases apart. The fabric side of the handshake has
  no reset of its own: at power-up it takes a known state from the core reset's clear of the acknowledge, which is
  why the interface document asks for the fabric reset to last until that clear has crossed back (about 4
  ``core_clk`` plus 3 ``fabric_clk`` cycles after ``core_rst_n`` falls). The lanes wrap when 16 core edges fall
  between two fabric edges, so the ``fabric_clk`` period must stay below 14 ``core_clk`` periods (15 less a margin
  for the synchronizer). Release 1.0 ignored lane changes for a fixed four ``fabric_clk`` edges instead, which
  needed the ``core_clk`` period below about twice the ``fabric_clk`` period (review row W-12). The third review
  (review rows R3-1 to R3-5) settled the bounds and the power-up rule.
* The TAP controller and its registers reset asynchronously and directly from ``tap_trst_n``, as IEEE 1149.1
  requires (DR-06). TMS is held high across the release, so every TAP flop keeps its reset value at the first edge,
  and the controller follows TMS from the first edge after the release. A synchronizer on the release would make the
  TAP miss the first TCK edges and lose step with its controller.
* BIST starts cross into the core by four-phase request and acknowledge. The core's acknowledge flop is not cleared
  by the core reset, so a reset between acknowledge and the source's drop of its request neither repeats a finished
  run nor loses a start (DR-10). The start fields have no reset at either source and load only as the request rises,
  so they hold while the core's synchronized request shows them, and the core loads them when it accepts the
  request. A source reset drops the request, and the core withdraws a start whose request falls between its
  acceptance and its decision, because a new request from that source would otherwise take the old start's answer
  and run with its fields.
* The BIST controller's fail flags and first failing addresses have no reset, and the core reset clears only busy
  and done. A run clears the flags and addresses at the end of its w0 element, 129 ``core_clk`` cycles after done
  fell and before its first read, so they change at the earliest 264 cycles after the last run's done rose. The
  register file and the TAP copy them two of their own edges after the edge that first samples done high, and again
  when their own reset ends while done is high. Every copy therefore finds a finished run's results at any allowed
  ``fabric_clk`` period, and with a ``tap_tck`` period below 64 ``core_clk`` periods (two TCK periods within the 129
  cycles).
* The event register between the core's event sources and the counters' Gray lanes has no reset, so a snoop or grant
  transfer at edge *k*\ +2 of a core reset is still counted. From that edge the reset holds every event source at 0.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``core_clk``
     - 1.25 ns, 10 ns in shift
     - asynchronous to the others in the functional modes
   * - ``fabric_clk``
     - 2.5 ns, 10 ns in shift
     - asynchronous to the others in the functional modes; in phase with ``core_clk`` in shift
   * - ``tap_tck``
     - 20 ns
     - asynchronous to both

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``scan_en`` 0, test mode 0
     - 800, 400, 50 MHz
   * - ``shift``
     - ``scan_en`` 1, test mode 1
     - core and fabric 100 MHz
   * - ``capture``
     - ``scan_en`` 0, test mode 1
     - 800 and 400 MHz launch-off-capture
   * - ``bist``
     - ``scan_en`` 0, test mode 0, BIST select 1
     - 800, 400, 50 MHz

Setup uncertainty is 3% of each period and hold uncertainty 10 ps. Test mode is bit 0 of ``SCAN_CTRL`` and BIST select
is the BIST controller's run flag. Each leaves its register through one kept buffer, so that the constraints can put
case analysis on a fixed pin.

Test
----

Full scan uses 16 chains of nearly equal length (within 5 flops), stitched by location after the first global
placement, with a lockup latch wherever a chain passes between ``core_clk`` and ``fabric_clk``. The pass-through flops
are in the chains. The TAP's own flops are not scanned, because they hold test mode during shift, and all but the BIST
start fields reset asynchronously. Clock gates are ``ICGx1`` cells behind a wrapper, with their test enable driven by
``scan_en``.

The memory BIST runs March C- on all ten macros at once at 800 MHz, writing through the write port and reading through
the read port. Its start and refusal rules are in the interface document's section *Macros and BIST*. Starting only on
an idle slice, after the skid buffers and pipeline have drained, keeps a run from wiping a line that a host holds or
waits for (DR-07). The readiness drop comes first and the idle test after the drain, so a request accepted one cycle
before the start is either served before the test or makes the test fail. After a run the controller keeps its quiesce
request up through the reinit cycle, until the sweep holds the ports, so the ready outputs stay low from the start to
the end of the sweep.

TAP control registers capture their current value, so a zero-bit scan changes nothing. The 1149.7 adapter sends its
commands as data-register scans of 0 to 31 shifts, so a control register is written only when at least its own length
(32) was shifted, counted by a saturating counter (DR-09). A scan through several TAPs in series, with the others in
BYPASS, shifts more than 32 times and still writes the register.

Floorplan
---------

Data flows from the crossbar on the north edge to the memory controller on the south edge.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - north centre
     - ingress and lock pipeline, under the crossbar pins
   * - flanking the pipeline
     - lock-table macros in two columns of two, pins facing the pipeline (west column mirrored)
   * - outside those
     - wait-list macros in two columns of two, pins facing the centre, with a 5 um channel for their pins
   * - south centre
     - grant engine between the two grant-queue macros, above the ``mc_`` pins
   * - south west
     - TAP and BIST, near the TAP and scan pins
   * - north east
     - register file, under the AHB pins
   * - west edge
     - the 288 pass-through flops in a column region, each beside its input pin

Main sizes:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - macro area
     - 2,715 um2
     - eight 128 x 64 macros of 8.36 x 33.6 um and two 64 x 64 macros of 8.36 x 28 um
   * - first die estimate
     - 175 x 110 um
     - (6,700 um2 of cells + 2,715 um2 of macros) / 50%, at 1.6:1
   * - pass-through pitch
     - about 0.38 um per bit
     - 288 bits on a 110 um edge, on M4 and M6 tracks
   * - macro power density
     - about 1 W/mm2
     - 10 x 1.5 mW x 1.25 over about 0.019 mm2

The outline is fixed at RTL freeze from the first routed design's area (DR-13). The RTL was frozen at commit
``8fdcb1d``. The routed design of that RTL's predecessor (run signoff-3) held 5,863 um2 of cells and 2,715 um2 of
macros, which at 50% need 17,156 um2; the 1.6:1 die of 165.888 by 103.68 um (17,199 um2) holds them, and sign-off
holds the die area to 17,200 um2 as a goal. The frozen RTL's routed design (run signoff-4) fills 50.6% of it with
5,994 um2 of cells.

Utilization is the area of the macros and of every cell with a signal pin, over the die area. Taps, fillers and decaps
have only supply pins and are left out, as they are in the cell area that sign-off reports and that sized the die
above. The outline keeps 1.6:1 in steps of one row (0.27 um) in height and 0.432 um in width, and the die is the
smallest such outline that holds the routed design at 50%. A routed design therefore meets the figure when it fills at
most 50% of the die and more than 50% of the next smaller outline (165.456 by 103.41 um), which is 49.74% of the die.
The placed design still lacks the clock tree and the hold buffers, so it is held to the 50% ceiling alone.
A layout that keeps a released die and pins, such as the recovery of revision B (section *Revisions*), did not size
the die: the outline rule judged the die once, at RTL freeze, and the chip is built around it. Such a layout is held
to the same 50% ceiling, and the floor does not apply to it (``make check-layout-figures FIGURES_UTILIZATION=ceiling``).
``make check-floorplan`` judges the placed design and ``make check-layout-figures`` the routed one. The released
layout (run signoff-5) fills 48.0% placed and 50.6% routed, so the routed design is 100 um2 over the ceiling. The
density that the flow reports counts the taps as well and divides by the core area (54.9% routed). It is not judged.
Release 1.7 has a tall outline of its own, a requirement of that derivative alone, which leaves this one as it is
(section *A tall derivative*).

The plan estimated about 48,000 cells, with ``TRACKER_DEPTH`` set after the first synthesis to come nearest. Each
step of 16 tracker entries adds about 4,000 cells (27,627 at 32 entries and 31,691 at 48 in the first synthesis), so
even the top of the legal range, 48, falls short, and the depth was set there. The frozen RTL gives 32,343 cells after
synthesis and 40,352 placed, with scan, the clock tree and repair buffers. The estimate was not reached because the
large state of the slice, the lock table, the wait lists and the grant queue, sits in the ten SRAM macros, and the
logic around them is what the function needs. Nothing was added to reach the estimate.

Power grid
----------

Rails run on M1 and M2, straps on M5 and M6 over the logic and on M5 over each macro's M4 supply pins. A dense M8 and M9
mesh ties to bumps on a 50 um array, with VDD and VSS alternating in a checkerboard, so each rail's nearest bumps are
about 71 um apart. Each bump feeds the M9 straps over its pad footprint. The IR limit is 3% per rail at 1.25 times the
power of the sustained workload, which sign-off holds as 2.4% at the workload's own power, because static drop is
linear in current (DR-11).

The workload's power comes from the final netlist with the activity of the bench's ``+test=workload`` run, at the
typical corner (0.7 V). For the register files there are two figures. The kit's register-file Liberty view gives each
macro about 4.4 mW at 800 MHz, and this specification takes 1.5 mW per macro. Sign-off adds the 1.5 mW to each
macro's Liberty power, so its power and drop are the more pessimistic, and they are the signed-off figures. The
static drop with each macro at 1.5 mW alone is computed beside it by ``make ir-estimate``, with the same workload,
grid and bumps. The chip keeps what the block leaves of the 3% at 1.25 times the power.

.. list-table::
   :header-rows: 1

   * - part
     - sign-off, run h5-power (signoff --only power,ir on the release 1.0 layout)
     - at 1.5 mW per macro, ``make ir-estimate`` on the same layout
   * - logic (registers and combinational cells)
     - 7.36 mW
     - 7.64 mW
   * - clock tree
     - 2.39 mW
     - 2.49 mW
   * - register files, kit's Liberty view
     - 44.35 mW (4.43 mW each)
     - not counted
   * - register files, specification
     - 15.0 mW (1.5 mW each)
     - 15.0 mW (1.5 mW each)
   * - total
     - 69.1 mW
     - 25.1 mW
   * - static drop at that power
     - 2.15% VDD, 2.07% VSS
     - 0.995% VDD, 0.929% VSS
   * - left for the chip at 1.25 times
     - 0.31% VDD, 0.42% VSS
     - 1.76% VDD, 1.84% VSS

The estimate's logic and clock figures are about 4% above sign-off's, because it reads the router's parasitics and
the bench's random traffic comes out slightly different in the team's simulator. Given sign-off's macro power and M8
and M9 resistance, the same analysis gives sign-off's drop. The integration notes give the figures in millivolts and
the differences in full.

The 900 MHz grade draws about 12% more from the same bumps, and release 1.2's grid would have dropped 2.403% on VDD
(run speed-3). Its M7 risers stand every 5.4 um instead of 10.8 um and its M8 straps at 6.16 um pitch instead of
6.48 um, which brings the drop to 2.01% on VDD and 1.98% on VSS (run speed-5; 2.02% and 1.98% in run speed-7). The M9 straps, which carry the bumps'
feed points, stay as they are.

Clock tree
----------

The tree builder balances every ``core_clk`` register from a root buffer at the centre of the die, with clock wires
estimated on M5. The clock gates are inner nodes of that tree: the builder balances the registers behind a gate
against the ungated ones, so a gate's own clock pin arrives about 110 ps before the registers. The fabric and TCK
trees are local to their corners.

The ten register files are clocked from a branch of their own. Their clock pins are taken off before the tree is
built, because the builder would otherwise balance them as a group of their own. After the tree, the branch taps the
clock port's net beside the root buffer: one buffer there, one trunk buffer for each group of macros (west columns,
east columns, grant queue) and one buffer beside each macro. The flow times each trunk and leaf size against the
registers' mean arrival and keeps the sizes that bring each macro's clock nearest its designed lead. Earlier layouts
hung each macro's buffer on the nearest leaf's input net. Four of them, with about 100 um of wire, loaded one branch
of the register tree, whose nine leaves then arrived 25 to 35 ps late, and the macros themselves came 6 to 45 ps after
the registers' mean.

Register-file lead
~~~~~~~~~~~~~~~~~~

A macro clocked ahead of the registers gains hold margin at its inputs, and its read data, which starts the same-set
forwarding loop, leaves that much earlier. Its input paths lose the same amount of setup. The lead is derived from hold
at FF for an input driven straight from a flop, with the macros' typical-only view:

.. list-table::
   :header-rows: 1

   * - term at FF
     - figure
   * - macro hold time (Liberty)
     - 50 ps
   * - hold uncertainty
     - 10 ps
   * - derates on the unshared clock paths, 5% early on the launch and 5% late on the capture side, about 125 ps each
     - 12 ps
   * - launching scan flop's clock-to-Q (``SDFHx1``, QN), early-derated
     - -38 ps
   * - wire from the flop to the pin
     - -2 ps
   * - lead needed for zero hold slack
     - 32 ps

The branch's buffers are about 1.9 times slower at SS than at FF, so that lead is about 60 ps at SS. Setup into the
macros loses it. The worst input paths are full cycles of logic (the P3 update to a node write enable), and with a
50 ps lead they keep 37.2 ps after repair, against 35.6 ps for the block's worst path in the flow's own routed timing.
A 60 ps lead would make the write enables the block's worst paths. No macro input is driven straight from a flop
either: each passes the wrapper's BIST select, about 35 ps at FF. We therefore set the lead to 50 ps at SS
(``MACRO_CLOCK_OFFSET``), which gives about 27 ps at FF. The flow's final report lists the worst paths into and out
of the macros, and the run record of signoff-5 compares them with the layout before the branch.

Skew groups
~~~~~~~~~~~

``make check-layout-figures`` measures each group on the routed design at SS and at FF, from nominal propagated
arrivals (derates removed) with the router's parasitics, and fails where a group misses.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - target at SS and FF
   * - ``core_clk`` registers, gated and ungated
     - every flop and latch clock pin of ``core_clk``, clock gates left out
     - spread at most 30 ps
   * - register files
     - the 20 ``rclk`` and ``wclk`` pins
     - lead on the ``core_clk`` registers' mean of 50 ps at SS and 27 ps at FF, each within 10 ps
   * - ``fabric_clk`` registers
     - every flop clock pin of ``fabric_clk``
     - spread at most 30 ps
   * - TCK registers
     - every flop clock pin of ``tap_tck``, both edges
     - spread at most 30 ps

The same check reads the slew at every pin of the trees, from each clock port through the buffers, inverters and
clock gates to the register and register-file clock pins, and fails where one is over 60 ps at SS or FF. Releases
1.0 to 1.2 miss it at the register-file branch (the pending list): each leaf buffer there drives both 25 fF clock
pins of its macro and is sized for the arrival that gives the lead, not for its edges. Release 1.3 meets it with a
branch sized for both (section *Speed grade at 900 MHz*, *Clock edges*), and release 1.4 with the branch below.

Release 1.4's branch
~~~~~~~~~~~~~~~~~~~~

Release 1.4 rebuilds release 1.2's branch on its routed database, as a physical ECO (``make clock-branch``). Release
1.2's root buffer keeps its place and the wiring of its input on the clock port's net, so the ``core_clk`` tree and
the registers' mean arrival do not move. It drives one ``BUFx24`` root for each group beside it, and each of those
drives its group's trunk over M6 and M7. A trunk drives one leaf buffer for each of its macros' clock pins, and the
sizes follow the 900 MHz grade's procedures: every pin of the branch keeps 50 ps of slew on estimated wires at the
worse corner. Three other structures were tried first (run clock-2): one root for all three trunks could not drive
the 175 um to them within the slew aim, and roots of each group's on the port's net made the port's net slower, the
whole ``core_clk`` tree about 7 ps later and 49 hold ends elsewhere fall under 3 ps.

Each macro clock pin is held to a window around release 1.2's own lead rather than to one target: at FF a lead no
less than release 1.2's, so that hold into the macro does not fall, and at SS at most 5 ps more, so that setup into it
keeps its margin, both inside the lead of the table above. The branch is chosen on estimated wires, routed, extracted,
and chosen again with each pin's estimate corrected by what extraction showed. The layout figures judge the windows
pin by pin (``lead_window_ss``, ``lead_window_ff``) against release 1.2's leads.

A branch of legal edges cannot keep both windows at every pin. The old leaves' slow edges (108 ps at SS) made release
1.2's branch relatively faster at FF than at SS, and a buffer moves its delay about twice as far at SS as at FF, so
the 5 ps of room at SS buys only about 2.5 ps at FF. The windows that release 1.4 misses are on the pending list with
their figures. The risk they stand for is small: hold into the macros at FF keeps about 30 ps, and setup into them at
SS more than 60 ps (run clock-1).

The FF lead takes the same 10 ps tolerance as at SS although it is half as large, because the branch is tuned at SS
and buffers of different drive scale differently between the corners. Sign-off's own clocks check judges the
registers on port paths against the mean arrival, and its skew figure is taken over launch and capture pairs, which
include the register files and their designed lead.

Hold repair
-----------

The flow repairs hold at the clock tree and at global routing, on estimated wires, with 15 ps in hand over the 10 ps
hold uncertainty of the constraints, and it may use only the buffers: the kit's delay cells ``HB1xp67`` to
``HB4xp67`` fall under the flow's bar on the ``xp`` cells. Release 1.0 and revision B keep what that repair added.
The recovery of revision B (section *Revisions*) takes the repair back to what the routed layout needs, by this
rule.

A hold buffer may go, or become another cell, when every register, latch or register-file pin that it feeds still
keeps at least 5 ps of hold slack at FF, TT and SS, with the 10 ps uncertainty in, on the layout's routed
parasitics. The slacks are read with the flow's constraints, one corner at a time, after the constraints have been
read once with all three corners so that the port budgets count from the same register as sign-off's. A buffer that
goes takes its own delay off every path through it; a kept buffer that becomes a delay cell changes that delay by
the difference of the two cells' table delays at its input slew and load, and keeps at least 60 ps of setup slack at
SS. The 5 ps cover what the model leaves out and what can go the wrong way: the hold time of a register input whose
data slew changes with the wire before it, the table's error against the timer's delay for a resized cell, the
rerouted wires, and the difference between the flow's extraction and sign-off's (0.85 ps on revision B's worst hold
path, +13.4 ps against +12.6 ps in run signoff-7). Only the last was measured alone before the recovery ran; run
recovery-1 gives how far the routed result fell short of the model. The direct wire that a removed buffer leaves is
left out of the model; it only adds delay on hold paths. Trees of hold
buffers that feed a pin of logic are left as they are, because the paths through that pin may pass another tree
below it, and the model would spend one path's slack twice. A tree with a port among its ends stays too.

The model is then checked on the routed result. The recovery stage routes the changed nets, extracts the layout and
times it as above; every end under 3 ps of hold slack (more than three times the extraction difference) gets an
``HB1xp67`` before it, and the stage repeats this until none is left, four rounds at most, or fails.

SRAM models
-----------

The project's models of ``fakeregfile_128x64`` and ``fakeregfile_64x64`` have the LEF's pins. A write takes the
bits that the mask selects. A read gives the word as it was before any write at the same edge, and holds its output
while ``ren_in`` is low. A read of the address being written at the same edge gives undefined data. The pipeline
never uses such a read, because it forwards every write that lands at a read edge, and the pipeline model fails on
any use of one. The init sweep and BIST can collide while the core is still held in reset, which is harmless. The
Liberty views of the macros are typical only, so every timing figure that involves a macro pin is an estimate, and the
constraints derate the macros by 10%.

Revisions
---------

Release 1.0 is the frozen RTL in ``rtl/`` with the bench in ``tb/``. Revision B, released as release 1.1, changes two
things: the event counters restart after a fabric reset by a handshake with the core (section *Resets*), so they work
at any ratio of the clock periods, and the IDCODE's version field reads 2 (32'h2475_2001), so that a tester tells the
revisions apart. Nothing else changes, the ports and the AHB ``ID`` register included.

Revision B is made as a functional ECO on release 1.0's routed layout, so that the chip keeps the same pins, outline,
placement and clock tree. ``rtl/`` and ``tb/`` stay as released, and ``eco/revb`` holds revision B's changes as
patches, which the build applies to a copy in ``build/revb``. The ECO stage synthesizes that copy with the release's
settings and compares the two netlists register by register. Where a removed register's place is taken by a new one
(``counter_hold[3]`` by ``counter_rebase``, which drives the rebase input of all eight counters), the new register
re-drives the old output net, so the 256 count flops' cones are not copied (the pairs are listed in
``eco/revb/key_points.txt`` and each is proved). Every other changed register gets its fan-in cone from revision B's
netlist. The new flops become scan flops in the chains next to flops of their own clock, and take their clock from a
nearby leaf of their own tree. Only the new cells move, and repair and routing touch only the nets of the change.
Sign-off judges revision B with its own configuration, whose frozen check compares the layout with release 1.0's.

Release 1.2 is revision B after area and power recovery: the same RTL, bench and IDCODE, with the hold repair of its
routed layout taken back to what the routed parasitics need (section *Hold repair*). It is a physical ECO on revision
B's routed database (``make recovery``): of revision B's 3,637 hold buffers 2,320 go and 738 become the kit's delay
cells, and 14 delay cells are added where the routed result left an end under 3 ps. The clock tree, ports, pins, pin
order, outline and every other cell stay; 40 of the resized cells moved where they grew. The cells fill 49.44% of the
die, under the 50% ceiling that section *Floorplan* applies to a layout in the released die (run recovery-1). Its
sign-off configuration ``grimma_op_revb_recovery`` has the same limits, and its frozen check compares the layout with
revision B's.

Release 1.3 is the 900 MHz grade of revision B (section *Speed grade at 900 MHz*). Release 1.4 rebuilds release
1.2's register-file clock branch for its edges (section *Clock tree*, *Release 1.4's branch*). Release 1.5 is
revision B laid out anew at 800 MHz with spare cells, so that later fixes can be made in metal (section *Spare
cells*).

Revision C, released as release 1.6, gives software one bit to poll for errors. ``STATUS`` bit 5, ``error_seen``, is
set in every ``fabric_clk`` cycle in which ``PROTOCOL_ERRORS`` or ``PARITY_ERRORS`` adds events and cleared by
writing one to it, and both version fields read 3: the IDCODE 32'h3475_2001 and the AHB ``ID`` register
32'h4752_0003, whose low half from now on equals the IDCODE's version field, so that firmware can tell revision C
from revision B before it relies on the bit (interface document, section *Error summary*). ``eco/revc`` holds the
changes as patches that the build applies after revision B's to a copy in ``build/revc`` (``make revc-sources``).
The bench's register run checks the bit and both version fields with the test ``error_seen``.

Release 1.6 is made in metal on release 1.5's routed database, from that release's spare cells (section *Spare
cells*), so we kept the new logic to one flop and a few gates. The flop is a spare ``fabric_clk`` scan flop, which
has no reset pin. The register file's synchronized reset therefore clears it through its D input, as it
does the file's other registers, so D is 0 while that reset is low and otherwise the set term OR the flop's
output gated by the clear term. The set term ORs the bits of the two error counters' increments (6 bits each, zero in
a cycle that adds nothing), and the clear term is the ``STATUS`` write decode with ``ahb_hwdata[5]``, which has no
load in revision B. The read terms put the bit onto bit 5 of ``STATUS`` and a 1 onto bit 1 of ``ID``, and the
IDCODE changes in one bit. Ports and every other register stay as in revision B. Release 1.6 takes 20 spare gates
and one spare flop of the three register-file islands and one AO22 of the TAP's island, listed with the nets that
they join in ``eco/revc/metal_plan.tcl`` (runs revc-2 and revc-4).

Release 1.7 is revision C laid out anew in a tall outline, for chips that place the slices side by side (section *A
tall derivative*).

Revision D mends five faults of revision C and adds no feature. ``CONFIG`` keeps the slice id through a fabric reset
alone, and the request port no longer holds a request for a replay of its set (section *Replays*). The BIST results
survive a core reset, a start whose source is reset before the core's decision is withdrawn, and a snoop or grant
transfer at edge *k*\ +2 of a core reset is counted (section *Resets*). The ready outputs no longer rise for one cycle
between March C- and the init sweep (section *Test*). Ports, registers and both version fields are revision C's, so
software cannot tell the two revisions apart. ``eco/revd`` holds the changes as patches that the build applies after
revision B's and C's to a copy in ``build/revd`` (``make revd-sources``). Its bench adds the tests
``fabric_reset_traffic``, ``progress``, ``bist_resets``, ``reset_counts`` and ``bist_ready``, each of which fails on
revision C's RTL, and both protocol models follow the new rule at the request port. Sign-off's bench holds twelve runs,
so the new tests join the runs of their kind and ``bist_resets`` takes a run of its own, with ``errors`` inside the
``basic`` run. One BIST case holds two stuck cells in a macro model from outside the bench and runs only in
``make revd-stuck-cells``, since sign-off's bench may not reach inside the design.

Revision D is laid out anew in both outlines, with the flows of releases 1.5 and 1.7 (releases 1.8 and 1.9). Two
settings differ, both set from run revd-2's layouts. Release 1.8 sizes the tree's buffers for 45 ps edges and lets
the register-file branch take delay stages of BUFx8 to BUFx12f, whose smaller steps keep the west and east groups'
leads in their window (``flow/config_revd.mk``). Release 1.9 has the tree builder aim its register pins at 25 ps
instead of 30 ps, which gives the gated tracker lines' subtrees stronger buffers (``REVD_TALL_CTS_SLEW``).

Speed grade at 900 MHz
----------------------

The 900 MHz grade is revision B's function laid out anew for appliances whose core clock runs at 900 MHz. It has
revision B's RTL, bench and IDCODE, and keeps release 1.2's die, pins and pin order, so that it drops into the same
place in the chip. Its flow is release 1.0's with the settings of ``flow/config_900.mk`` on top
(``make grade-final``, in ``build/grade_900``), its constraints are ``constraints/*_900.sdc`` (shift keeps the
release's), and its sign-off configuration ``grimma_op_900`` holds its own limits. Releases 1.0 to 1.2 are built
beside it unchanged.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - 800 MHz releases
     - 900 MHz grade
     - derivation
   * - ``core_clk`` in func, capture and BIST
     - 1.25 ns
     - 1.111 ns
     - the grade's clock
   * - setup uncertainty
     - 37.5 ps
     - 33.4 ps
     - 3% of the period is 33.3 ps, and the specification's limit of 33.4 ps is kept
   * - crossbar paths, the block's share
     - 562.5 ps
     - 427.6 ps
     - period less 650 ps outside and the uncertainty, in and out
   * - memory-controller paths, the block's share
     - 762.5 ps
     - 627.6 ps
     - period less 450 ps outside and the uncertainty
   * - pass-through, each side
     - 612.5 ps
     - 477.6 ps
     - period less 600 ps outside and the uncertainty, from the pin to the bus's flop and from the flop to the pin
   * - register files' clock lead
     - 50 ps at SS, 27 ps at FF
     - the same
     - section *Register-file lead*, and below
   * - register-file power
     - 1.5 mW each
     - 1.69 mW each
     - 1.5 mW scaled with the clock, 1.5 x 900 / 800
   * - workload power
     - 68.84 mW (release 1.2, run recovery-1)
     - about 77.3 mW before layout
     - switching and internal power scale by 1.125, leakage does not
   * - static IR drop at the workload's power
     - 2.14% VDD, 2.07% VSS (release 1.2)
     - at most 2.4%
     - 3% at 1.25 times the power; release 1.2's grid scaled with current gives about 2.40% VDD
   * - cells
     - 5,787.3 um2 (release 1.2)
     - at most 5,884.3 um2
     - 50% of the 17,199.3 um2 die less 2,715.3 um2 of macros
   * - placed timing at SS
     - no worse than -62 ps
     - at least +35 ps
     - revision B lost 33 ps from placement to sign-off (+82.2 ps placed, +49.2 ps signed off)

Every single-cycle core path loses 134.7 ps against the releases. Run speed-1 timed revision B's routed layout at the
grade's constraints before any change: -98.1 ps at SS, with the paths into the register files at -96.0 ps, out of them
at -19.1 ps and between them at -18.8 ps (SG-01). Synthesis at the grade's clock, which maps the deep cones again,
and setup repair with margin from placement on are the first fixes, because wire is under 7% of every failing path.

Register-file lead
~~~~~~~~~~~~~~~~~~

The lead stays at 50 ps at SS. Moving it later would take from the paths out of the register files what it gives to
the paths into them, and each picosecond off it returns as hold delay on the register files' inputs, whose worst hold
slack at FF in revision B is +32.7 ps with 97 inputs under 50 ps (run speed-1). The paths between register files,
among them P2's lookup from the lock table to the wait-list read address, gain nothing from it. The grade's paths met
with the lead as it is, so there was no reason to move it.

Clocks in capture mode
~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` and ``fabric_clk`` stay asynchronous in capture mode, as in the functional modes. At 800 and 400 MHz every
fabric edge falls on a core edge, but at 900 and 400 MHz the nearest edges of related clocks would be 278 ps apart, and
no path between the domains is built for that. Every such path ends in a synchronizer or in data that a synchronized
handshake holds, so the constraints bound it by one core period, ignoring latency, and check no hold on it. A capture
pattern therefore tests each domain's own paths at speed. The crossings are not tested at speed, and a tester that
pulses both clocks in one capture must mask the flops that capture across the domains.

Implementation
~~~~~~~~~~~~~~

The grade keeps release 1.0's floorplan, macro placement and pin placement. It changes these settings, each for a
cause in run speed-1 or in the grade's own runs:

- Synthesis runs at 1.111 ns.
- Setup repair aims 45 ps past the period from placement on, so that the placed design has at least +35 ps (SG-03).
  The repair swaps thresholds and sizes cells. SLVT stays under the 25% bound without a limit of its own.
- The scan chains are stitched again once the tree is built, flop after flop along the tree's leaves in the order in
  which the tree reaches them, so that a chain's hop joins two flops of one leaf, or two leaves of one branch. The 16
  chains keep lengths within one flop, with the first stitching's lockup latch, which the tree balanced, at the one
  change of clock. Revision B's flow, which stitched by place before the tree, left 2,009 hold buffers on scan inputs
  (run recovery-1); the grade leaves 73 (run speed-7; 68 in run speed-5).
- Hold is repaired from the tree on with the kit's delay cells ``HB1xp67`` to ``HB4xp67`` let out of the bar on the
  ``xp`` cells, and with 5 ps in hand instead of 15. Before the tree and while it is built they stay barred, because
  setup repair would take them for buffers and the tree builder for tree cells.
- The power grid is set from the grade's drop map (section *Power grid*).
- The clock trees are sized for their edges as well as their arrivals (*Clock edges*, below).
- A routed ECO stage then times the routed layout one corner at a time on the router's extraction and gives every end
  under 3 ps of hold slack a delay cell, as the recovery's last step does (section *Hold repair*), so that the grade
  needs no recovery.

Clock edges
~~~~~~~~~~~

The specification holds the slew at every pin of the clock trees to 60 ps at SS and FF (section *Clock tree*, *Skew
groups*). The first layout of the grade (run speed-5) reached 135.1 ps, with 22 of its 8,357 tree pins over, for two
causes (run speed-6):

- Each leaf buffer of the register-file branch drove both clock pins of its macro, 50 fF, and was sized for the
  arrival that gives the lead alone. The grant queue's branch lies nearest the root, so its leaves were the slowest
  that still reached the lead: ``BUFx6f``, 125 ps of output slew at 50 fF at SS by the kit's tables. Even ``BUFx24``
  gives 48 ps there, which leaves no room to size a leaf for its arrival.
- Nine inputs of the ``core_clk`` tree's fourth level reached 60.4 to 72.0 ps at the far ends of one trunk net, which
  a ``BUFx24`` already drove over about 75 um to 13 loads. A larger driver does not help there; the tree must split the
  net.

The grade's branch therefore has one leaf buffer for each macro clock pin, which halves a leaf's load: at 25 fF the
leaf sizes ``BUFx12`` to ``BUFx24`` give 30 to 41 ps by the tables. Since a leaf sized for its edge can no longer be
slowed by its size alone, a chain of up to three delay stages stands ahead of each group's trunk. For each group the
flow times every count and size of stages with every trunk size and keeps, of the choices whose slews stay within
50 ps on estimated wires at the worse corner, the one whose mean arrival lies nearest the target; each leaf is then
sized in the same way, three times over. The 10 ps between 50 and 60 ps is for what routing adds: routed output
slews came out up to 8% over the tables' in run speed-5. The input of the branch's root buffer is left out of that
choice, because the chip's driver at the clock port sets its slew. The root buffer is a ``BUFx24``, which loads the
port's net no more than the first branch's ``BUFx12f`` (2.2 fF). The settings are ``MACRO_CLOCK_SLEW`` in
``flow/config_900.mk`` and ``flow/macro_clock_branch.tcl``; releases 1.0 to 1.2 keep the first branch.

The tree builder aims the register clock pins at 30 ps instead of the libraries' 37.5 ps (``GRADE_CTS_SLEW`` in
``flow/grade_900.mk``). With that aim no pin of the ``core_clk``, ``fabric_clk`` and TCK trees passes 60 ps on the
routed layout; the ``core_clk`` tree is about 15 ps later at SS and its skew smaller (runs speed-6 and speed-7).

Spare cells
-----------

A block that has taped out is mended in metal, so its base layers must already hold the cells that a fix needs.
Release 1.5 is revision B laid out anew at 800 MHz with 24 islands of spare cells. It has revision B's RTL, bench and
IDCODE, and release 1.2's die, pins and pin order, so that the chip takes it in release 1.4's place. Its flow is
release 1.0's with the settings of ``flow/config_spares.mk`` on top (``make spares-final``, in ``build/spares``), with
release 1.2's constraints and synthesis at 1.25 ns, and its sign-off configuration is ``grimma_op_revb_spares``.
Releases 1.0 to 1.4 are built beside it unchanged.

Islands
~~~~~~~

The islands go in after global placement (``flow/spare_islands.tcl``), before the chains are first stitched. The
script takes the core from the database and lays a grid of 6 columns by 4 rows over it, and each of the 24 cells of
the grid gives an island its point at the cell's centre. An island stands in a box of 52 sites by 4 rows (2.808 by
1.08 um), which fits the 3 um pin channels between the macro columns. Its box goes to the free spot nearest its
point, searched ring by ring on the row and site grid: inside the core, clear of every macro with its halo, of the
pass-through flops' region and of the islands already placed, all found by query. The pin channels' blockages are
soft, and global placement alone heeds them, so they do not keep an island out. The cells are packed into the box
row by row, and detailed placement legalizes them with the rest.

Every island holds the same gates. Its flops depend on the clock of its region: the island nearest the TAP's cells
holds the TAP's spare flops, the three nearest the register file's cells hold ``fabric_clk`` scan flops, and the other
20 hold ``core_clk`` scan flops.

.. list-table::
   :header-rows: 1

   * - cells
     - master (RVT)
     - count in an island
   * - scan flops (``core_clk`` or ``fabric_clk``)
     - ``SDFHx1``
     - 2
   * - TAP flops, in the TAP's island only
     - ``DFFASRHQNx1``
     - 2
   * - inverters, buffers
     - ``INVx1``, ``BUFx2``
     - 2 each
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 3 each
   * - AOI21, OAI21, AO22, AOI22, XOR2
     - ``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``AOI22x1``, ``XOR2x2``
     - 1 each
   * - delay cell
     - ``HB1xp67``
     - 1
   * - tie cells
     - ``TIELOx1``, and ``TIEHIx1`` in the TAP's island
     - 5, and 1

The kit has no multiplexer cell. ``XOR2x2`` is taken because it is smaller than ``XOR2x1``. An island holds 23 cells,
the TAP's 24, with 2.435 um2 of cell area (the TAP's 2.508 um2), and the 24 islands hold 553 cells and 58.51 um2,
1.0% of the standard cells' area (run spares-1).

On release 1.5's placement the register file's 677 cells centre at (135.4, 20.0) um and the TAP's at (118.9, 20.2)
um, so the TAP's island is ``spare_04`` at (121.9, 14.0) um and the register file's are ``spare_05``, ``spare_10`` and
``spare_11`` (run spares-1). The layout figures measure the distance from every standard-cell site outside the
macros and their halos to the nearest island's box, and hold it to 20 um. On release 1.5 the farthest site lies
19.70 um away, and in the pass-through column, where no island may stand, 19.36 um, from the islands in the pin
channel across the west macro column (run spares-1).

Ties, repair and chains
~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare gate is tied low, and so is every spare flop's D. The TAP's spare flops have set and reset tied
high, inactive. A tie cell drives at most 8 inputs, so an island has five ``TIELOx1``. Sign-off sets no fanout limit
for this kit, and 8 is the smallest that it applies to any kit. Gate outputs are left open. The gates, the tie cells
and their nets, and the TAP's flops are marked dont_touch, so that no repair sizes, buffers or removes them, and the
step that takes out idle buffers leaves them too.

The scan spares are left free like any flop. Their SE pin is on ``scan_en`` and their clock on the ungated net of
their region's clock, so the tree builder takes them as sinks and the stitching takes them into the chains by place,
then again along the tree's leaves. The 46 of them make the 16 chains 448 and 449 flops long. The TAP's spare flops
stay out of the chains, as the TAP's own flops do, because the TAP holds test mode during shift.

Each spare adds its area to the cell tally of section *Floorplan*, and the layout figures give the spares' area on a
line of its own. If a routed layout is over the 5,884.3 um2 ceiling, the core islands drop to one flop each before
anything else in them changes.

A metal-only fix
~~~~~~~~~~~~~~~~

A fix cuts a spare's tie connections in metal and joins its pins to the nets that it needs, on M1 to M5 where it can,
so that the masks from M6 up stay. A gate's output is joined to the input that it drives, and a cut net of old logic
is reused only where its function is proved. A spare scan flop keeps its place in its chain and its clock, so its D
and Q are all that change. The islands nearest the register file hold 48 gates and 6 ``fabric_clk`` flops and the
TAP's island two TCK flops with asynchronous set and reset, so that a fix there need not reach across the die.

Release 1.6 routes its changed nets on M2 to M4 alone. On M5 a new wire ended next to another net's via to M6, and
the router cured the spacing by moving that via, which changes the M6 mask (run revc-3). Below M5 the router finds
room without moving any other net, so only the nets of the change are routed again, and the masks from V5 up keep
their shapes. A pin that lies on M5, such as a port on the top edge, is still reached on M5.

Release 1.5's branch and lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 follows the grade's practice (section *Speed grade at 900 MHz*, *Implementation*): synthesis, setup repair
aimed 50 ps past the period from placement on, the kit's delay cells barred while the tree is built and freed for hold
repair with 5 ps in hand, the chains stitched again along the tree's leaves, the register-file branch sized for its
edges with a leaf for each macro clock pin, the tree's register pins aimed at 30 ps, and the routed ECO stage that
gives delay cells to the ends short of hold slack. That stage mends every end under 8 ps rather than the grade's 3 ps,
because release 1.5 keeps at least 5 ps at FF and sign-off timed the pass-through ports 1.7 ps under the flow on its
first signed-off layout (run spares-2). The power grid keeps release 1.0's straps, as this layout's own drop map
allows: 2.13% on VDD at worst, at the west wait-list macro, against 2.4% (run spares-3).

The lead of each macro clock pin must lie inside the windows of section *Clock tree* and also at most 55 ps at SS and
at least 20 ps at FF (review rows SP-01 and SP-02). The grade's branch is chosen by its SS lead alone. On release
1.5's first layout that left the east group, whose trunk is fed over the longest wires, 13.6 ps of lead at FF: the
wires' delay is the same at both corners while a cell's halves at FF, so a pin behind long wires leads less at FF at
the same SS lead. Release 1.5's branch is chosen by its lead at both corners instead. A choice's error is the distance
of its SS lead from the aim, plus four times every picosecond of lead above 54 ps at SS or below 24 ps at FF, all on
estimated wires, so the choice gives up about two picoseconds at SS for one at FF where it must. Its delay stages stand evenly along the line from the branch root to their trunk, each
driving part of the long wire. On estimated wires the aim at SS sits at 52 ps, since routed leads came out up to 5 ps
under the estimates at FF and from 3 ps under to 1 ps over them at SS (run spares-1). The settings are
``MACRO_CLOCK_OFFSET``, ``MACRO_CLOCK_FF_FLOOR``, ``MACRO_CLOCK_SS_CEILING`` and ``MACRO_CLOCK_STAGE_SPREAD``.

A tall derivative
-----------------

A chip that places the eight slices side by side between its crossbar and its memory controllers has about 830 um of
edge for them. Eight slices of release 1.6 side by side take 1,327 um. Release 1.7 is therefore revision C laid out
anew in release 1.2's die turned a quarter, 103.68 um east-west by 165.888 um north-south, so that eight of them take
829.4 um. The RTL and the bench are revision C's and every interface keeps its edge, so the IDCODE stays
32'h3475_2001 and the AHB ``ID`` register 32'h4752_0003, and software cannot tell the two layouts apart.

The tall outline is a requirement of this derivative alone. It stands beside the block's outline of section
*Floorplan*, 1.6:1 with the long side east-west, and does not change it. The wide outline stays the product's
(releases 1.6 and 1.8), and the tall one (releases 1.7 and 1.9) serves only a chip that asks for it. Every check of the outline, the
floorplan check and the layout figures included, judges a level against the outline and edges of that level, and the
locked limits of release 1.7 hold the tall die's width and height as goals (TL-01).

Revision C's sources (``rtl/`` with the patches of ``eco/revb`` and ``eco/revc``) are synthesized at 1.25 ns with
release 1.2's constraints and taken through the whole flow in ``build/tall`` (``make tall-final``). The settings of
``flow/config_tall.mk`` sit over release 1.5's, and the flow follows release 1.5's practice (section *Spare cells*,
*Release 1.5's branch and lead*). ``flow/pins_tall.tcl`` places the pins, and the floorplan script places the macros
with the tall settings. The sign-off configuration is ``grimma_op_revc_tall``. Releases 1.0 to 1.6 are built beside
it unchanged.

Die and rows
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - die
     - 103.68 x 165.888 um
     - release 1.2's 165.888 x 103.68 um turned a quarter, with the same 17,199.3 um2 and 1.6:1 and the long side
       north-south
   * - core
     - 99.36 x 161.568 um from (2.16, 2.16) um
     - the die less 2.16 um on every side, as in the wide outline
   * - rows
     - 598 of 0.27 um (161.46 um)
     - 161.568 / 0.27 = 598.4, so 0.108 um is left at the top of the core
   * - cell area
     - at most 5,884.3 um2, spares included
     - 50% of the die less the macros' 2,715.3 um2
   * - eight slices side by side
     - 829.4 um
     - 8 x 103.68 um, against 1,327.1 um in the wide outline

This die was not sized from release 1.7's layout, so its routed design is held to the 50% ceiling alone, as the
recovery of revision B is (section *Floorplan*).

Pins
~~~~

Every interface keeps the edge it has in the wide outline. North and south pins are on M5 and west and east pins on
M4, each on the track nearest its place. At release 1.0's steps of 0.288 um for the crossbar and 0.432 um for
AHB-Lite the north pins would need about 105 um, more than the edge, so every north pin moves to 0.192 um, four M5
tracks. ``core_clk`` stands on the die's centre line, so that the clock runs straight south to the tree's root.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, west to east or south to north
     - count
     - step (um)
     - place (um)
   * - north
     - ``xbar_req_*``, ``xbar_rel_*``, then ``core_clk`` and ``core_rst_n``, then ``xbar_birsp_*``,
       ``xbar_snoop_*``
     - 232 and 2
     - 0.192
     - x = 23.4 to 68.2, ``core_clk`` at x = 51.84
   * - north
     - ``ahb_*`` with ``fabric_clk`` and ``fabric_rst_n`` in their middle
     - 86 and 2
     - 0.192
     - x = 69.4 to 86.1, 1 um east of the crossbar
   * - south
     - ``tap_*``, then ``scan_en``, ``scan_in``, ``scan_out``
     - 6 and 33
     - 0.576
     - x = 6.2 to 28.1
   * - south
     - ``mc_grant_data``, ``mc_grant_ready``, ``mc_grant_valid``
     - 130
     - 0.288
     - x = 33.1 to 70.3, centred on x = 51.84 under the grant engine
   * - west
     - ``neighbor_wdata_in[0]`` to ``[287]``
     - 288
     - 0.576
     - bit *i* on the track nearest y = 0.288 + 0.576 *i*
   * - east
     - ``neighbor_wdata_out[0]`` to ``[287]``
     - 288
     - 0.576
     - bit *i* at the height of input bit *i*

The north pins take 62.6 um of the 103.68 um edge (321 steps of 0.192 um and the 1 um gap), and the pass-through bits
165.3 um of the 165.888 um edge. The places above follow from the rules of ``flow/pins_tall.tcl``. The tall outline
has its own pin order file, ``doc/pin_order_tall.csv``, which is written from release 1.7's routed layout, and the
floorplan check fails when the placed pins leave it.

Floorplan
~~~~~~~~~

Data still flows from the crossbar on the north edge to the memory controller on the south edge, now along the long
side. The macro block of release 1.2 stands just north of the die's centre, under a band that holds the logic of the
crossbar's ports.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - north band
     - ingress and its input registers under the crossbar pins, the snoop scheduler's output and spare registers
       under the snoop pins, and the register file under the AHB-Lite pins
   * - macro block's upper half and the band's south edge
     - the back-invalidate tracker, between the crossbar's logic and the lock pipeline
   * - macro block, north of the die's centre
     - four macro columns of two: lock-table columns on either side of the centre column of lock pipeline, wait-list
       columns outside them with their 5 um pin channels, the west columns mirrored
   * - below the block
     - the lock pipeline's grant stages and the free list
   * - south centre
     - the grant engine between the two grant-queue macros, the west one mirrored, above the ``mc_`` pins
   * - south west
     - TAP and BIST, near the TAP and scan pins
   * - west edge
     - the 288 pass-through flops in a column region along the whole edge, each beside its input pin
   * - east edge
     - a strip kept free of macros for the buffers that drive the pass-through outputs

The columns, west to east, fill the core's 99.36 um as below. Macro columns are snapped to 0.432 um in x.

.. list-table::
   :header-rows: 1

   * - column
     - width (um)
     - derivation
   * - pass-through flops
     - 4.32
     - 288 flops of 1.35 x 0.27 um take 105 um2 of its 698 um2, each beside its input pin, about two rows apart
   * - gap
     - 1.08
     -
   * - west wait-list macros (MY)
     - 8.36
     - ``fakeregfile_128x64`` width
   * - pin channel
     - 5
     - as in the wide outline
   * - west lock-table macros (MY)
     - 8.36
     -
   * - centre column
     - about 47
     - 99.36 - 4.32 - 2 x 1.08 - 4 x 8.36 - 2 x 5 - 2.16 = 47.28, 46.94 once the macro columns are snapped, and about
       45 inside the macros' 1 um halos
   * - east lock-table macros (R0)
     - 8.36
     -
   * - pin channel
     - 5
     -
   * - east wait-list macros (R0)
     - 8.36
     -
   * - gap
     - 1.08
     -
   * - pass-through port buffers
     - 2.16
     - no flops here, only the output buffers

The centre column is about 45 um wide beside the macros, against about 103 um in the wide outline. The stages of the
lock pipeline that read and write the macros stay in it, level with the macros, and the rest spills north and south
of the block, where the whole width is free. The heights, north to south, are:

.. list-table::
   :header-rows: 1

   * - band
     - y (um)
     - height (um)
     - derivation
   * - north band
     - 122.16 to 163.728
     - 41.57
     - ``FLOORPLAN_NORTH_BAND = 41.04`` from the core top, the upper macros snapped down to the 2.16 um grid
   * - macro block
     - 51.84 to 122.16
     - 70.32
     - two ``fakeregfile_128x64`` of 33.6 um at 88.56 um (41 steps) and 51.84 um (24 steps), so the 2.16 um gap
       between them rounds to 3.12 um
   * - below the block
     - 32.32 to 51.84
     - 19.52
     - grant stages and free list, over the grant queues
   * - grant queues
     - 4.32 to 32.32
     - 28
     - ``fakeregfile_64x64`` of 8.36 x 28 um, 2.16 um above the core's south edge

The block's centre stands at y = 87.0 um, 4.1 um north of the die's centre (82.944 um). The north band is 41 um deep
because it holds the logic of the crossbar's ports and the register file, about 1,600 um2 of named cells with their
share of the synthesized logic. With a 30.8 um band it stood at 65% density, and the tracker's paths to the snoop
scheduler missed setup by 136 ps at placement (run tall-1).

The snoop scheduler's output and spare registers (``xbar_snoop_data``, ``xbar_snoop_valid``, ``spare_data`` and
``spare_valid``, 98 flops) stand in an 8.64 um strip under the snoop pins, so that the 49 snoop outputs leave from
registers under their pins and ``xbar_snoop_ready``, which steers both registers, stays in the north band. Below the
block these outputs would cross about 70 um of macro block, with repeaters only in the centre column, inside the
562.5 ps of a crossbar path (TL-04). The register file stands under the AHB-Lite pins and the TAP and BIST beside
their pins in the south west. These three groups are placement regions for global placement only, and are taken out
before the spare islands go in. A region acts as a fence in global placement and keeps every other cell out, so
regions around whole units (tracker, scheduler, ingress) also kept out the synthesized logic between them and cost up
to 470 ps of setup at placement (run tall-1). The tracker and the scheduler's queue are therefore placed by the
placer between their pins and the lock pipeline, and the scheduler's registers alone are held under the pins. The
registers' distance from their pins and the crossbar ports' slack are recorded in run tall-1.

``fakeregfile_64x64`` has all its pins on M4 along one 28 um side. The grant engine therefore stands between the two
grant-queue macros, with the west macro mirrored so that both pin sides face it, as in release 1.2. Side by side with
the engine north of them, the queues would turn their 416 nets north through a gap of about 11 um or send them over
the macros, whose M5 carries the macro straps (TL-05). The two macros stand 30.52 um apart (28.08 and 66.96 um), not
about 13 um as in the wide outline (``FLOORPLAN_ENGINE_GAP = 30.24``), so that the two middle columns of the spare
grid fall beside them. With the narrow gap both islands moved off the macros, and the engine's sites between the
queues lay 21.3 um from the nearest island. The floorplan check holds the orientations, and the placed layout's
congestion at the grant queues is recorded in run tall-1.

The pass-through bus crosses 103.68 um instead of 165.888 um, on M6 over the macro columns, whose obstructions stop at
M4.

Clock tree
~~~~~~~~~~

``core_clk`` enters on the north edge at x = 51.84 um, and the tree's root stands at the die's centre, as in the wide
outline. The farthest registers lie 134.8 um from the root in either outline (82.944 + 51.84 um to a corner), but the
trunk from the pin to the root grows from 51.8 um to 82.9 um. The path from the pin to the farthest leaf therefore
grows from 186.6 um to 217.7 um, and every register's insertion delay grows with the longer trunk.

The crossbar's outputs leave from registers under the north pins, whose clock comes down the trunk to the root and
back north. Their share of the path is 562.5 ps (1,250 ps less 650 ps outside and 37.5 ps of uncertainty). The port
budgets count from the registers' mean arrival, so the longer trunk reaches the chip as a later mean arrival, which
its tree must match (integration notes, section *Timing at the ports*), and a crossbar register that the tree clocks
later than the mean loses the difference from its 562.5 ps. We therefore estimate the insertion delay from the pin
before the tree is built, and check every crossbar output against its budget on the first tree (TL-03). The
insertion delay at SS and FF and the worst crossbar output slack at SS are recorded in the first tree's run record.

The insertion delay was estimated at 292 ps at SS before the first tree, release 1.5's 250.7 ps scaled by the path
from the pin to the farthest leaf. The first tree came to 266.5 ps in sign-off, since the trunk's buffers are the
large ones (run tall-1). The crossbar's outputs kept at least +211 ps at SS on that tree.

The chip's driver of the constraints cannot drive 83 um of trunk with clean edges: the root buffers' inputs saw
edges of 56 to 64 ps. A BUFx16f therefore stands at the ``core_clk`` pin and drives the trunk, and a BUFx8 at the
``fabric_clk`` pin keeps the tree builder from hanging a clock gate on the port itself. The tree builder works to a
skew bound of 25 ps rather than 50 ps, tree buffers are sized until their loads see at most 45 ps on estimated wires,
and the lockup latch moves to the leaf whose falling edge arrives nearest the registers' mean (run tall-2). The
kept tree's mean arrival is 298.5 ps at SS.

The register-file branch reaches the grant queues from the root over about 55 um instead of 35 um. Its lead is
chosen at both corners as in release 1.5, aiming at 48 ps with a ceiling of 50 ps at SS on estimated wires, because
the tall layouts' routed leads came out up to 3.4 ps over their estimates.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid has release 1.5's layers: rails on M1 and M2, straps on M5 and M6, M7 risers and the M8 and M9 mesh, with
the macro block under the mesh. Its straps are set from the tall layouts' own drop maps (runs tall-1 and tall-2):
the M7 risers stand every 3.6 um instead of 10.8 um, and the M8 and M9 straps, 2.0 um wide, stand 1.0 um apart, the
least that the rules allow for that width, so each net has a strap every 6.0 um. The M9 straps run north-south, and
the block offers them whole as its VDD and VSS pins, so that a bump feeds whichever straps it lands on.

The chip keeps its 50 um bump array with VDD and VSS in a checkerboard and 16 um pads. The die spans a little over two
pitches of the array east-west and three north-south. Abutted at 103.68 um, which is two pitches and 3.68 um, the
eight slices see the array at eight east-west phases, because 50 um does not divide the width. Each slice sees the
array 3.68 um further east than its east neighbour does, so counted westward from the eastmost slice, slice *j* sees
it shifted east by 3.68 *j* um:

.. list-table::
   :header-rows: 1

   * - slice
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - phase (um)
     - 0
     - 3.68
     - 7.36
     - 11.04
     - 14.72
     - 18.40
     - 22.08
     - 25.76

A grid sized at one phase could be fed by bumps far from where another slice draws its current, so the grid is sized
for the worst phase. Sign-off judges the drop with the feed points at the block's own pins at phase 0. The project's
IR check (``make tall-ir-phases``) judges it again with the feed points under the bumps at each of the eight phases,
at 1.25 times the workload's power against 3% (the same as 2.4% at the workload's power), with sign-off's power for
the register files and sign-off's M8 and M9 resistance (TL-02). On release 1.5's grid the worst phase, 14.72 um,
dropped 3.60% on VSS at the west grant queue, where the west third of the die lies 40 um and more from every VSS bump.
On the kept grid it drops 2.77% (run tall-2).

Spare islands
~~~~~~~~~~~~~

The 24 islands of release 1.5 go in on a grid of 4 columns by 6 rows (``SPARE_GRID = 4 6``), release 1.5's grid turned
with the die, with the same cells in each island. A cell of the grid is 24.84 by 26.93 um, so no site lies more than
18.3 um from its cell's centre, and the layout figures hold every standard-cell site within 20 um of an island. The
three islands nearest the register file hold ``fabric_clk`` scan flops and the one nearest the TAP the TCK flops,
found by query as in release 1.5.

Targets
~~~~~~~

Release 1.7 keeps release 1.6's limits, with the tall die's width and height as goals.

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - setup at SS in func, capture, bist and shift
     - at least +44 ps
   * - hold at FF, TT and SS in every mode, with 10 ps uncertainty
     - met, and at least +5 ps at FF
   * - slew at every pin of the clock trees, SS and FF
     - at most 60 ps
   * - ``core_clk`` register skew
     - at most 30 ps
   * - register-file lead on the registers' mean
     - 50 ps at SS and 27 ps at FF, each within 10 ps, at most 55 ps at SS and at least 20 ps at FF
   * - cell area, spares included
     - at most 5,884.3 um2
   * - static IR drop at the workload's power
     - at most 2.4% per rail, at the block's pins (sign-off) and at each of the eight phases (project's check)
   * - die
     - 103.68 um wide and 165.888 um high
   * - scan
     - 16 chains within 5 flops, lockup latches where a chain crosses clocks
   * - SLVT
     - at most 25% of instances
   * - spare islands
     - 24, with every standard-cell site within 20 um of one
