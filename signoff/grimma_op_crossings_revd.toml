# Clock and reset crossings of revision D, in releases 1.8 and 1.9

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "core reset pin, sampled on both edges by the three-stage core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the synchronizer so that the tester controls the core reset, and holds it across each capture"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "TRST* clears the TAP asynchronously; TMS is held high across the release, so the controller stays in Test-Logic-Reset whichever TCK edge a flop first sees it at"

# BIST start handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_req", "u_fabric.u_registers.u_bist_request.request"]
reason = "BIST start requests from the TAP and from AHB-Lite, four-phase handshakes into the core; a request that falls before the core has decided its start withdraws it"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.tap_start_ack", "u_bist.ahb_start_ack"]
reason = "acknowledges of the BIST start handshakes back to the TAP and to the register file"

[[crossing]]
scheme = "qualified"
from = ["u_tap.request_inject", "u_tap.request_macro", "u_tap.request_address", "u_tap.request_bit", "u_fabric.u_registers.u_bist_request.fields"]
reason = "start fields, loaded at their source only as the request rises and not reset there, so they hold while the core's synchronized request shows them; loaded in the core when it accepts that request"

[[crossing]]
scheme = "qualified"
from = ["u_bist.tap_start_refused", "u_bist.ahb_start_refused"]
reason = "refused flags, held while the acknowledge is up and read when the synchronized acknowledge arrives"

# BIST status and results
[[crossing]]
scheme = "synchroniser"
from = ["u_bist.busy", "u_bist.done", "u_core_reset.status_reset"]
reason = "BIST and core reset status levels into the TAP and the register file"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail", "u_bist.fail_addr"]
reason = "BIST results, left by the core reset and cleared by a run only at the end of its w0 element, 129 core cycles after done falls; captured two receiving edges after the edge that first samples done high, also again after the receiver's own reset"

# Register file to core
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_registers.slice_id_value"]
reason = "CONFIG slice id, which changes only on a write made while no traffic is in flight, or when a fabric reset meets a core reset, while the core is in reset or its init sweep"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage"]
reason = "the core's reset into the register file, which clears CONFIG only when a fabric reset meets it; its synchronizer has no reset, so it follows the core while the register file is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_registers.u_entry_inject.request", "u_fabric.u_registers.u_node_inject.request"]
reason = "parity injection pulse requests"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_registers.u_entry_inject.acknowledge", "u_fabric.u_registers.u_node_inject.acknowledge"]
reason = "acknowledges of the parity injection handshakes"

# Event counters
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_registers.g_counter*.u_counter.core_gray"]
reason = "Gray-coded event lanes, of which one bit changes per core edge"

# The counter clear handshake after a fabric reset
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_registers.clear_request"]
reason = "the counter clear request after a fabric reset, held until the core acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_registers.counter_clear_ack"]
reason = "the core's acknowledge of the counter clear, which shows that the lanes were cleared"
