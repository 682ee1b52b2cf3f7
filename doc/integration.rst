Integration notes
=================

These notes are for the team that places eight ``grimma_op`` slices in the appliance. The ports, registers and field
maps are in the interface document (*Grimma-OP interface*); this page lists what the surroundings must provide.

Clocks
------

``core_clk`` (800 MHz), ``fabric_clk`` (400 MHz) and ``tap_tck`` (50 MHz) are independent. The block makes no
assumption about their phase in the functional modes. In scan shift the tester drives ``core_clk`` and ``fabric_clk``
at 100 MHz in phase, and the chains carry lockup latches where they pass from one to the other. ``core_clk`` enters
at the north middle of the block, ``fabric_clk`` at the north east, ``tap_tck`` at the south west.

Resets
------

* ``core_rst_n`` may be asserted and released at any time while ``core_clk`` runs. Hold it low for at least 16
  ``core_clk`` cycles. The crossbar must discard, as part of the same reset, every snoop that the slice sent before
  it and every response to such a snoop, because a response carries no generation count.
* ``fabric_rst_n`` is the AHB-Lite HRESETn of the fabric, released synchronously to ``fabric_clk``; at least
  4 cycles. It returns ``CONFIG`` to its reset value, so software writes the slice id again after a fabric reset.
* ``tap_trst_n`` may be asynchronous. Hold ``tap_tms`` at 1 while it is low and at the first TCK edge after its
  release, as IEEE 1149.1 expects of a controller.

Slice id
--------

Each slice compares bits [2:0] of every request and release address with ``CONFIG.slice_id``. Software writes the id
before traffic starts, and only while no traffic is in flight, since the value crosses into the core as a static
signal.

Memory-controller port
----------------------

Grants leave in decision order. The memory controller must execute them in the order received, because the slice
forgets a ``WRITE`` once it is granted. ``mc_grant_ready`` may be held low for any time: the slice's 64-entry queue
absorbs grants, and once it is nearly full the request port stops accepting.

TAP chain
---------

The TAP can sit in series with the other slices' TAPs behind the two-wire 1149.7 adapter. Control registers are
written when at least 32 bits were shifted, so a scan through several TAPs, with the others in BYPASS, writes the
register with the last 32 bits shifted in. The adapter's own command scans (0 to 31 shifts) change nothing.

Test
----

``scan_en`` is a plain input with a 4 ns budget in shift mode. Test mode is set through ``SCAN_CTRL`` with its key;
it bypasses the core and fabric reset synchronizers so that the tester controls the resets directly. The memory BIST
can be started from the TAP or from AHB-Lite; see the interface document for the idle rule and results.

Power
-----

The block's grid reaches M9. The appliance's bumps sit on a 50 um array with VDD and VSS in a checkerboard; the
block's M8 and M9 mesh is aligned to that array.
