# Ports, macros, scan and crossings, shared by every release and the 900 MHz grade

# Drive and load at every port: a mid-size buffer outside, and 10 fF of neighbouring pin and wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# HRESETn is released on fabric_clk by the AHB side, so it keeps the AHB budget
[[timing.port]]
name = "fabric_rst_n"
input_ns = [0.0, 1.0]

# In shift the functional ports keep their budgets against the 100 MHz clocks
[[timing.port]]
name = "xbar_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "mc_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "neighbor_wdata_*"
modes = ["shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# Register files, with the project's own models on the LEF's pins
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["macros/fakeregfile_64x64.v"]

# Scan is added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches 16 chains by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between core_clk and fabric_clk"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "reserved bits of the written registers; HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY, which the slave treats alike"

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
reason = "BIST start requests from the TAP and from AHB-Lite, four-phase handshakes into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.tap_start_ack", "u_bist.ahb_start_ack"]
reason = "acknowledges of the BIST start handshakes back to the TAP and to the register file"

[[crossing]]
scheme = "qualified"
from = ["u_tap.request_inject", "u_tap.request_macro", "u_tap.request_address", "u_tap.request_bit", "u_fabric.u_registers.u_bist_request.fields"]
reason = "start fields, held with their request and loaded in the core when the synchronized request is accepted"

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
reason = "BIST results, stable while done is high and captured when the synchronized done rises"

# Register file to core
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_registers.slice_id_value"]
reason = "CONFIG slice id, written only while no traffic is in flight"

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
