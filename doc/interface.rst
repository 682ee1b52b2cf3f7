Grimma-OP interface
===================

This page fixes what the block shows at its ports and registers. A testbench written from it alone must be able to
predict every transfer, or know that the order of two transfers is free. Bit 0 is the least significant bit of every
field. Parity is even over the whole word, so the XOR of all its bits, parity bit included, is 0.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``core_clk``
     - in
     - core clock, 1.25 ns (800 MHz); 10 ns in scan shift
   * - ``core_rst_n``
     - in
     - core reset, active low, may change at any time; sampled by a synchronizer on ``core_clk``
   * - ``fabric_clk``
     - in
     - AHB-Lite clock (HCLK), 2.5 ns (400 MHz); 10 ns in scan shift
   * - ``fabric_rst_n``
     - in
     - HRESETn, active low; its release is synchronous to ``fabric_clk``
   * - ``tap_tck``
     - in
     - TCK, 20 ns (50 MHz)
   * - ``tap_trst_n``
     - in
     - TRST*, active low, asynchronous

The three clocks are asynchronous to each other in the functional modes. In scan shift ``core_clk`` and ``fabric_clk``
run at 100 MHz in phase. Each clock may run at any period above its rated one. Between ``core_clk`` and
``fabric_clk`` only the limit under *Counters* applies, and between ``tap_tck`` and ``core_clk`` only the one under
*TAP reset*.

Core reset
~~~~~~~~~~

``core_rst_n`` passes through a three-stage synchronizer on ``core_clk``, so both its edges act on clock edges.
Let edge *k* be the first ``core_clk`` edge at which the second stage samples 0.

* Right after edge *k* every ready output of the core (``xbar_req_ready``, ``xbar_rel_ready``, ``xbar_birsp_ready``)
  falls to 0, so no transfer is accepted at edge *k*+1 or later until the reset is over. A transfer at edge *k* itself
  is accepted and then discarded by the reset.
* The core logic is reset at edge *k*+2 and held in reset from then on. Everything in flight is discarded: accepted
  transfers not yet granted, snoops not yet sent, the lock table's contents, wait lists, tracker entries and queued
  grants. ``xbar_snoop_valid`` and ``mc_grant_valid`` are 0 after edge *k*\ +2 until the reset is over. Every
  transfer up to then is counted, a snoop or grant transfer at edge *k*\ +2 included, but errors and replays of the
  operations that the reset discards may go uncounted.
* After ``core_rst_n`` rises, the logic leaves reset three edges later and runs the init sweep, which writes an empty
  entry into each of the 128 sets of the four ways (128 cycles). The ready outputs rise right after the edge that
  follows the sweep, which is edge *r*\ +132 when edge *r* is the last ``core_clk`` edge that samples ``core_rst_n``
  low (*r*\ +129 in test mode). A transfer at edge *r*\ +133, the first ready edge, is accepted and served normally.

The minimum core reset is 16 ``core_clk`` cycles with the clock running. In addition, the crossbar must discard every
snoop that the slice sent before the reset and every response to such a snoop: no ``xbar_birsp`` transfer after the
reset may answer a snoop sent before it. This is the crossbar's part of the reset, because a response carries no
generation count. The slice also drops any response whose set and tag bits do not match the tracker entry that it
names (see below), which catches most stale responses, but not one for the same set and low tag bits.

A core reset alone leaves the register file, the counters and the TAP's registers as they are. ``STATUS.core_reset``
reads 1 while the core is in reset or sweeping. A BIST run in progress is abandoned. The core reset clears the BIST
controller's busy and done flags but not its results, so ``bist_busy`` and ``bist_done`` then read 0 in ``STATUS`` and
``BIST_STATUS``, while ``STATUS.bist_pass``, ``BIST_FAIL``, ``BIST_ADDR`` and the fail flags, pass bit and addresses
of ``BIST_STATUS`` keep the results of the last finished run. The register file and the TAP each take the results when
they see done rise, so a run that ends shortly before edge *k*\ +2 may be shown by one of them while the other still
shows the run before. Neither shows cleared results. A start is answered when the core refuses it or begins its run,
and a core reset before that lets it be answered after the reset. A start is never carried out twice.

Fabric reset
~~~~~~~~~~~~

``fabric_rst_n`` is AHB-Lite's HRESETn. The AHB front end leaves reset with the pin, so an address phase in the first
cycle after the release is captured. The register file behind it leaves reset two ``fabric_clk`` edges later, and
the front end holds ``ahb_hreadyout`` low in the data phase until then. A fabric reset alone returns every register
except ``CONFIG`` to its reset value and clears the counters. The core is not reset, and it goes on checking requests
and releases and building grants with the slice id that ``CONFIG`` keeps, so traffic may run through a fabric reset.
``CONFIG`` returns to 0 only where a fabric reset meets a core reset. It reads 0 once both reset pins have been low
together for at least 4 ``core_clk`` cycles plus 3 ``fabric_clk`` cycles, and it keeps its value through a fabric
reset that ends before ``core_rst_n`` falls or starts at least 4 ``core_clk`` cycles plus 1 ``fabric_clk`` cycle
after ``core_rst_n`` rises. Between those cases it reads either its old value or 0, never a mix of the two, and must
be written again before traffic.

Events in the core during the fabric reset, and in the first 12 ``core_clk`` cycles plus 12 ``fabric_clk`` cycles
after the register file leaves reset, may go uncounted, and every later event is counted exactly once. Where a core
reset overlaps the fabric reset or those cycles and ends later, the 12 plus 12 cycles count from the end of the core
reset. This holds at any ratio of the two clock periods within the limit given under *Counters*. Release 1.0 restarts
the counters correctly only while the ``core_clk`` period is below twice the ``fabric_clk`` period, and may count too
many events after a fabric reset with a slower ``core_clk``.

The BIST results in ``STATUS``, ``BIST_FAIL`` and ``BIST_ADDR`` read 0 after a fabric reset and are taken again from
the BIST controller if its last run is still marked done, which it is from the run's end until the next run begins or
a core reset. The fabric reset withdraws a start from AHB-Lite that the core has not yet answered (section *Macros and
BIST*). A start written after the reset is taken afresh with its own fields if the fabric reset lasted at least one
``core_clk`` period. After a shorter one a slow ``core_clk`` may miss the withdrawal and answer the new start with the
old start's run. The minimum fabric reset is 4 ``fabric_clk`` cycles. From the first ``fabric_clk`` edge at which
``fabric_rst_n`` is low until its release, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0.

At power-up both resets must be applied with both clocks running, and ``fabric_rst_n`` must stay low until at least
5 ``core_clk`` cycles plus 4 ``fabric_clk`` cycles after ``core_rst_n`` falls. The counters' restart takes its first
state from the core reset, and with a shorter overlap they may read unknown or count too many. This overlap also
returns ``CONFIG`` to 0.

TAP reset
~~~~~~~~~

``tap_trst_n`` resets the TAP controller and its registers asynchronously, as IEEE 1149.1 requires. ``tap_tms``
must be 1 at the first rising ``tap_tck`` edge after ``tap_trst_n`` rises and at every edge while it is low, so that
the controller stays in Test-Logic-Reset across the release. The controller then follows TMS from the first edge
after the release. The minimum TAP reset is 1 TCK period. A TAP reset alone, or Test-Logic-Reset reached through TMS,
clears ``SCAN_CTRL`` (test mode off) and ``BIST_CTRL``. It does not stop a BIST run in progress and leaves ``STATUS``
as it is.

``tap_trst_n`` also clears ``BIST_STATUS``, which then takes busy and done again from the BIST controller, and the
results if the last run is still marked done. It withdraws a start from the TAP that the core has not yet answered
(section *Macros and BIST*). The TAP takes the results correctly while the ``tap_tck`` period is below 64 ``core_clk``
periods (80 ns at the rated ``core_clk``). With a slower TCK, a run started from AHB-Lite just after a TAP reset, or
just after the run before, can leave ``BIST_STATUS`` reading no fail flags and pass 1 until that run ends.

Crossbar ports (north edge, ``core_clk``)
-----------------------------------------

Every stream is valid/ready: a transfer happens at a rising edge at which both are 1. Once ``valid`` is 1 the sender
holds it and the data until the transfer. The slice's ``ready`` outputs come straight from registers (gated only by
the reset synchronizer's second stage) and its ``valid`` outputs straight from registers.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
   * - ``xbar_req_valid``, ``xbar_req_ready``, ``xbar_req_data``
     - 1, 1, 96
     - in, out, in
   * - ``xbar_rel_valid``, ``xbar_rel_ready``, ``xbar_rel_data``
     - 1, 1, 48
     - in, out, in
   * - ``xbar_birsp_valid``, ``xbar_birsp_ready``, ``xbar_birsp_data``
     - 1, 1, 32
     - in, out, in
   * - ``xbar_snoop_valid``, ``xbar_snoop_ready``, ``xbar_snoop_data``
     - 1, 1, 48
     - out, in, out

A line address has 41 bits. Bits [2:0] select the slice, bits [9:3] are the set and bits [40:10] the 31-bit tag.

Request (``xbar_req_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - [40:0]
     - line address
     - slice bits checked against ``CONFIG.slice_id``; set and tag stored
   * - [43:41]
     - host
     - stored, forwarded in the grant
   * - [47:44]
     - opcode
     - 4'h1 ``WRITE``, 4'h2 ``LOCK``; any other value is an error
   * - [63:48]
     - transaction id
     - stored, forwarded in the grant
   * - [71:64]
     - sharer vector
     - bit *h* set when host *h* may hold the line; snooped
   * - [94:72]
     - reserved
     - must be 0, checked
   * - [95]
     - parity
     - even parity over [95:0], checked

Release (``xbar_rel_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - [40:0]
     - line address
     - slice bits checked; set and tag looked up
   * - [43:41]
     - host
     - must be the line's ``LOCK`` holder
   * - [46:44]
     - reserved
     - must be 0, checked
   * - [47]
     - parity
     - even parity over [47:0], checked

Back-invalidate response (``xbar_birsp_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - [5:0]
     - tracker entry
     - copied from the snoop
   * - [8:6]
     - host
     - the acknowledging host
   * - [15:9]
     - set
     - line address bits [9:3], copied from the snoop; checked against the entry
   * - [30:16]
     - tag low bits
     - line address bits [24:10], copied from the snoop; checked against the entry
   * - [31]
     - parity
     - even parity over [31:0], checked

Snoop (``xbar_snoop_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [37:0]
     - line address bits [40:3] (the slice bits are implied by the slice)
   * - [40:38]
     - destination host
   * - [46:41]
     - tracker entry, to be returned in the response
   * - [47]
     - even parity over [47:0]

Memory-controller port (south edge, ``core_clk``)
-------------------------------------------------

``mc_grant_valid`` (out), ``mc_grant_ready`` (in) and ``mc_grant_data[127:0]`` (out) form one valid/ready stream.
Grants leave in the order in which they were decided.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [40:0]
     - line address; bits [2:0] are ``CONFIG.slice_id`` as the slice saw it when it accepted the request
   * - [43:41]
     - host
   * - [47:44]
     - opcode (``WRITE`` or ``LOCK``)
   * - [63:48]
     - transaction id
   * - [95:64]
     - grant sequence number: 0 for the first grant after a core reset, one more for each later grant
   * - [126:96]
     - core cycle count when the grant was decided, bits [30:0] of a counter cleared by the core reset
   * - [127]
     - even parity over [127:0]

Operations
----------

The slice serves the operations one at a time in its own order, one per ``core_clk`` cycle. Within one port the order
is that of the port's transfers. Between ports the order is free: the arbiter serves the three ports round-robin,
behind wakes and replays, so a release and a request for the same line that arrive within a few cycles of each other
may be served in either order. Each operation's outcome is then the one that the rules below give in the served
order.

Per line the slice keeps at most one lock-table entry with its holder (a host that holds a ``LOCK``), its wait list
(requests in arrival order) and its pending-acknowledgement vector (hosts that were snooped and have not answered).

Request
~~~~~~~

A request with a slice, opcode, reserved or parity error is dropped and counted (``PROTOCOL_ERRORS`` for the first
three, ``PARITY_ERRORS`` for parity). A correct request for line L from host H with sharer vector S:

1. The hosts to snoop are S without H. Hosts already pending on L are not snooped again unless their earlier snoop has
   already been sent: such a host is marked for a second snoop, which goes out after its first acknowledgement, and it
   stays pending until the second acknowledgement. Every snoop therefore gets exactly one acknowledgement. The current
   ``LOCK`` holder of L, if S names it, is marked pending at once, but its snoop is held until its own release has
   been served, because it may have sent the release and read the line again before this request was served.
2. If L has no entry and no host to snoop, the request is granted at once. A ``WRITE`` leaves no entry. A ``LOCK``
   leaves an entry with H as holder.
3. Otherwise the request is appended to L's wait list, after allocating L's entry if it has none, and its snoops are
   added to the entry's pending vector and sent through L's tracker entry (allocated if L has none).
4. If the set has no free way, the wait lists no free node, or the tracker no free entry when one is needed, the
   request is replayed: it is retried after a later release, response or wake. Replays keep the port's order on each
   set. A later request to a set that has a replay waiting is replayed too, behind it, and retried once the replays
   ahead of it have been served. The request port waits only while the replay queue could not take every request in
   flight, so a replay never holds up requests to other sets.

The head waiter of L is granted when L has no holder and no pending host. One operation grants at most one waiter. If
the next waiter is grantable too, a wake operation grants it in a later cycle. A granted ``WRITE`` leaves the list
and is forgotten. A granted ``LOCK`` becomes the holder. An entry with no holder, no waiter and no pending host is
freed, and so is a tracker entry with nothing pending and nothing left to send.

Release
~~~~~~~

A release for line L from host H, where H holds L, clears the holder. If a request named H as a sharer while it held
L, H's held snoop is queued now and H stays pending until it answers. Otherwise the head waiter is granted if nothing
is pending. A release from a host that does not hold L, or for a line without an entry, is counted in
``PROTOCOL_ERRORS`` and dropped. Slice, reserved and parity errors are treated as for a request.

Back-invalidate response
~~~~~~~~~~~~~~~~~~~~~~~~

A response naming tracker entry E and host H is valid when E is in use, its set and tag low bits equal those of E's
line, H is pending on that line and H's snoop has been sent (not still queued, and not held until a release). It clears H's pending bit, or, where H is marked for a second snoop, queues that
snoop instead. When the last pending bit clears and the line has no holder, its head waiter is granted. Any other
response, including one from a host whose snoop has not been sent yet, is counted in ``PROTOCOL_ERRORS`` and
dropped. A parity error is counted in ``PARITY_ERRORS``. A transfer with a parity error and another error is counted
once, as a parity error.

Snoops
~~~~~~

Snoops leave one per cycle at most, each to one host. Tracker entries are served in the order in which they first
had a snoop to send, and within an entry the lowest host number goes first. An entry that gets a new snoop after all
of its snoops were sent takes its turn again behind entries that already have snoops to send. The order between lines
is therefore not the order of the requests. The order holds as snoops enter the slice's output queue of two (the
output register and a spare behind it), so a host added while the output is stalled follows the snoops already
queued. A stalled ``xbar_snoop_ready`` stalls only the snoop output. Requests that need no tracker entry go on, and
requests that need a new one are replayed once the tracker is full.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

An uncontended request without sharers, to a line with no entry, reaches ``mc_grant_valid`` within 7 ``core_clk``
cycles, counted from the edge at which the port accepts the request to the first edge at which ``mc_grant_valid`` is
sampled 1 (6 in the RTL). Uncontended means that no wake, replay or grant is queued, no other port competes in the
cycle after the acceptance and ``mc_grant_ready`` is 1. A stream of such ``WRITE`` requests is accepted and granted at
one per cycle. After the first, the waiters of one line are granted by wakes at one every 3 cycles. Wakes of different
lines interleave, up to one grant a cycle. ``xbar_req_ready`` falls when the request port's buffer fills because its
head does not issue: while a wake or a replay issues in its place, while another port wins the round-robin, while
the grant queue cannot take one grant for every operation in flight, or while the replay queue could not take every
request in flight.

Progress is guaranteed for traffic in which the memory controller takes every grant, the crossbar takes every snoop,
every host answers every snoop and in the end releases every line it locks, at most three requests at a time wait in
the replay queue (rule 4 of *Request*, requests that follow a replay of their set included) and no host waits on
itself. A host waits on itself when it keeps a ``LOCK``, or holds back a release or response, until one of its own
requests is granted that needs that release or response, directly or through requests of other hosts that wait in the
same way. A request needs the releases and responses on its own line. While it waits for a way, or behind an older
request of its set, it also needs those on every line of its set, and while it waits for a node or a tracker entry,
those on every line that has waiters or a tracker entry. In such traffic every request is granted once the hosts stop
sending new requests, and a request that needs no way, node or tracker entry, to a set without a waiting replay, is
never held up by a replay. A request that waits for a node or a tracker entry can still be passed by later requests to
other sets that take a freed one first. For example, four hosts that hold the four lines of a full set, and each ask
for a line of another set before they release their own, are granted those lines while a fifth request waits for a way
of the full set and a sixth waits behind it.

Memory parity
~~~~~~~~~~~~~

Lock-table entries and wait-list nodes carry even parity, checked on every read in traffic. Every operation checks all
four ways of its set, so a corrupted entry, in use or free, is counted by each operation on the set until it is written
again. A parity error is counted in ``PARITY_ERRORS`` once for each of the port, the lock table and the wait list in
which an operation finds one, and the operation goes on with the data as read. ``ERR_INJECT`` flips the parity bit of
the next entry or node write, so that the check can be seen to act. An injection that has reached the core waits for
that write across a BIST run and a fabric reset alone. A core reset drops it, and drops one that reaches the core
while the reset lasts. An ``ERR_INJECT`` write that has not yet reached the core when a fabric reset puts the register
file into reset may be dropped. No injection is carried out twice.

Pass-through (west to east, ``core_clk``)
-----------------------------------------

``neighbor_wdata_out[287:0]`` is ``neighbor_wdata_in[287:0]`` delayed by one ``core_clk`` edge. The stage has no reset
and no enable. Bit *i* enters on the west edge and leaves on the east edge at the same height.

AHB-Lite slave (north edge, ``fabric_clk``)
-------------------------------------------

``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]`` and
``ahb_hready`` are inputs. ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata[31:0]`` are outputs. Only 32-bit
transfers (``hsize`` 2) to word addresses in the map are accepted, with zero wait states and an OKAY response. Any
other NONSEQ or SEQ transfer gets the two-cycle ERROR response and changes nothing. IDLE and BUSY transfers get a
zero-wait OKAY. A write to a read-only register is accepted with OKAY and changes nothing, ``ERR_INJECT`` reads 0,
and bits that the table does not name read 0. A start or an injection written while an earlier one is still
being passed to the core waits and follows it. Further writes in that time merge with the waiting one, and merged
``ERR_INJECT`` writes act as one with their bits ORed.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 32'h4752_0003 (revision B and release 1.0: 32'h4752_0001); [15:0] is the IDCODE's version field from
       revision C on
   * - 0x004
     - ``CONFIG``
     - RW
     - [2:0] slice id, 0 after power-up and kept through a fabric reset alone (see *Fabric reset*). Written only
       while no traffic is in flight. A write reaches the core's checks at most 4 ``core_clk`` edges after the
       ``fabric_clk`` edge that ends its data phase.
   * - 0x008
     - ``STATUS``
     - RO, [5] W1C
     - [0] core_reset: the core is in reset or sweeping; [1] bist_busy; [2] bist_done: the last run finished;
       [3] bist_pass: it found no fault; [4] bist_refused: the last start from AHB-Lite was refused;
       [5] error_seen: an error was counted since the last clear (revision C; revision B and release 1.0 read 0),
       reset 0
   * - 0x00C
     - ``BIST_CTRL``
     - RW
     - [0] start: writing 1 issues one start request, reads 0; [4] inject; [11:8] inject macro; [18:12] inject
       address; [24:19] inject bit
   * - 0x010
     - ``BIST_FAIL``
     - RO
     - [9:0] fail flag of each macro, from the last finished run
   * - 0x014
     - ``ERR_INJECT``
     - WO
     - [0] flip the parity of the next lock-table write in traffic; [1] of the next wait-list node write
   * - 0x018
     - ``PARAMS``
     - RO
     - [5:0] tracker depth (``TRACKER_DEPTH``), [15:8] 8'd64 grant-queue depth, [25:16] 10'd512 wait-list nodes
   * - 0x040 + 4 *n*
     - ``BIST_ADDR`` *n*, *n* = 0 to 9
     - RO
     - [6:0] first failing address of macro *n* in the last finished run (0 if it passed)
   * - 0x080 to 0x09C
     - counters
     - RW
     - 32-bit event counts, see below; any write clears the counter

.. list-table:: Counters
   :header-rows: 1

   * - address
     - counts
   * - 0x080
     - ``REQUESTS``: request transfers accepted
   * - 0x084
     - ``GRANTS``: grant transfers on the memory-controller port
   * - 0x088
     - ``RELEASES``: release transfers accepted
   * - 0x08C
     - ``RESPONSES``: response transfers accepted
   * - 0x090
     - ``SNOOPS``: snoop transfers
   * - 0x094
     - ``REPLAYS``: requests put into the replay queue, each counted at its first replay only, including requests
       that follow a replay of their set into the queue
   * - 0x098
     - ``PROTOCOL_ERRORS``
   * - 0x09C
     - ``PARITY_ERRORS``: port and memory parity errors

A counter shows an event at most 2 ``core_clk`` cycles plus 16 ``fabric_clk`` cycles after it happens in the core.
The ``fabric_clk`` period must be below 14 ``core_clk`` periods, because the core passes each event bit to the fabric
side as a 4-bit Gray count, which wraps when 16 core edges fall between two fabric edges. The counters set no limit
for a slow ``core_clk``. Counters wrap. A write clears
the counter, and events that reach it in the same cycle are still counted. A read returns the count as it stands at
the start of its data phase.

Error summary
~~~~~~~~~~~~~

``STATUS.error_seen`` (bit 5) is set in every ``fabric_clk`` cycle in which ``PROTOCOL_ERRORS`` or ``PARITY_ERRORS``
adds events, so it is set from the cycle in which the counter first shows the new count. A write to ``STATUS`` with
bit 5 set clears it (write one to clear). A count and a clear in the same cycle leave it set, just as the counter
keeps events that meet its own clear, so an error that arrives between a read and its clear is not lost. A write
with bit 5 clear, a write to any other register, an IDLE or BUSY transfer and a transfer that gets ERROR leave it as
it is, and the other ``STATUS`` bits stay read-only. An event that the counters do not count after a fabric reset
does not set it either. A fabric reset clears it, while a core reset or a TAP reset alone leaves it.

A management controller can therefore poll one word per slice and read the two counters only when the bit is set.
Firmware clears the bit before it reads the counters, so an error counted after the clear sets it again.
For example, an idle slice with no BIST result reads ``STATUS`` as 32'h0. After one parity error at a port it reads
32'h20, and ``PARITY_ERRORS`` one more. A write of 32'h20 to ``STATUS`` then clears the bit and leaves the counter
as it is.

Software tells the revisions apart by ``ID``, whose low half from revision C on equals the IDCODE's version field
(bits [31:28], 3 in revisions C and D). Revision B and release 1.0 read ``ID`` as 32'h4752_0001 and ``STATUS`` bit 5
as 0, so firmware must not rely on ``STATUS`` bit 5 unless ``ID[15:0]`` is at least 3. On an older part it reads the
two counters instead.

Macros and BIST
---------------

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - size
   * - 0 to 3
     - lock table, ways 0 to 3
     - 128 x 64
   * - 4 to 7
     - wait list, banks 0 to 3 (nodes 128 *b* to 128 *b* + 127)
     - 128 x 64
   * - 8, 9
     - grant queue, low and high halves
     - 64 x 64

A BIST start from either source is passed to the core by a request and acknowledge handshake. On a start the core
drops every ready output, lets the skid buffers, pipeline and output registers drain, and then tests for idle: no
lock-table entry, no waiter, no tracker entry, no replay and no grant in the queue or the output register. If the slice
is not idle, the start is refused (``bist_refused``), the ready outputs rise again and traffic goes on. Otherwise
March C- runs on all ten macros at once: ⇑(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇑(r0), with whole-word
backgrounds of zeros and ones, writing through the write port and reading through the read port at 800 MHz. It
records for each macro a fail flag and the first failing address. With inject set, bit *inject bit* of every write to
address *inject address* of macro *inject macro* is inverted, so that March C- fails there. A run uses the inject
fields that its source's ``BIST_CTRL`` holds when the start is passed to the core. Those are the fields written with
the start, or, for a start that waited behind an earlier one, those of the last write before it was passed on. After
the run the init sweep clears the sets and the free list, tracker and grant queue are reset. The ready outputs stay
low from the start to the end of that sweep. On an idle slice at the rated clocks they fall 5 ``core_clk`` cycles
after the TCK edge that leaves Update-DR, or about 7 after the ``fabric_clk`` edge that ends the AHB-Lite write. They
then stay low for 908 ``core_clk`` cycles in one stretch, of which March C- takes 773 (six elements of 128 addresses
with an idle cycle between them) and the init sweep 128.

A start is withdrawn when its source drops the request, through a fabric reset or ``tap_trst_n``, before the core
has refused it or begun its run. It then does not run and is not answered, and the ready outputs rise again as after a
refusal. A run that has begun uses its own start's fields, whatever happens to the source. A start is in service from
its acceptance to its refusal or withdrawal, or to the end of the init sweep after its run. A start from either source
that reaches the core in that time is refused at once as busy.

After a start's write, ``STATUS`` keeps the last run's done and pass until busy rises, and shows the start's answer
(busy, or ``bist_refused`` for a start refused at once as busy) within 3 ``core_clk`` cycles plus 4 ``fabric_clk``
cycles, which is 5 ``fabric_clk`` cycles at the rated clocks. A start that finds the slice not idle drops busy again
after the drain, and ``bist_refused`` follows one ``fabric_clk`` cycle later. At a run's end busy falls one
``fabric_clk`` cycle before done rises, so firmware waits for done.

TAP (south edge, ``tap_tck``)
-----------------------------

``tap_tms`` and ``tap_tdi`` are sampled on the rising edge of ``tap_tck``. ``tap_tdo`` and ``tap_tdo_enable`` change on
the falling edge. Update-IR and Update-DR take effect at the rising edge that leaves the Update state. ``tap_tdo_enable`` is 1 in Shift-IR and Shift-DR. The instruction register has 4 bits and captures
4'b0001. Test-Logic-Reset selects ``IDCODE``.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - register
     - length
     - capture
     - update
   * - ``IDCODE``
     - 4'b0001
     - IDCODE
     - 32
     - 32'h3475_2001 (revision B: 32'h2475_2001, release 1.0: 32'h1475_2001)
     - none
   * - ``BIST_CTRL``
     - 4'b0100
     - BIST_CTRL
     - 32
     - current value
     - written when at least 32 bits were shifted
   * - ``BIST_STATUS``
     - 4'b0101
     - BIST_STATUS
     - 84
     - current status
     - none
   * - ``SCAN_CTRL``
     - 4'b0110
     - SCAN_CTRL
     - 32
     - the 32 bits last written, whether or not they took effect
     - written when at least 32 bits were shifted
   * - ``BYPASS``
     - 4'b1111 and every unlisted code
     - BYPASS
     - 1
     - 0
     - none

A data register shifts from ``tap_tdi`` at its most significant end towards ``tap_tdo`` at bit 0. A control register
counts the Shift-DR cycles of each scan in a counter that saturates at its length, and it is written at Update-DR only
when that count reached its length. A zero-bit scan (Capture-DR to Update-DR without Shift-DR) and the 1149.7
adapter's command scans of 0 to 31 shifts therefore change nothing, and a scan through several TAPs in series, longer
than the register, still writes the last 32 bits shifted in.

``BIST_CTRL`` has the layout of the AHB-Lite register. A write with bit 0 set issues one start request, and the bit
reads back as written, so a later scan that captures and writes the same value starts again only if it was shifted in
full. ``SCAN_CTRL`` [0] is test mode. Every full write sets test mode to bit 0 if [31:16] holds the key 16'h5CA7 and
[15:1] is 0, and clears it otherwise. ``BIST_STATUS`` holds [9:0] the fail flags, [10] busy, [11] done, [12] pass,
[13] refused (the last start from the TAP) and [83:14] the first failing address of macro *n* in bits
[14 + 7 *n* +: 7].

Scan (south edge)
-----------------

``scan_en`` and ``scan_in[15:0]`` are inputs and ``scan_out[15:0]`` outputs. In the RTL ``scan_out`` is tied low and
``scan_in`` is unused; the flow stitches 16 chains. ``scan_en`` also drives the test enable of every clock gate. Test
mode (``SCAN_CTRL``) makes the core reset follow ``core_rst_n`` without its synchronizer and the register file's reset
follow ``fabric_rst_n`` directly.
