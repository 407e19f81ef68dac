# the project's own models: a write replaces the word and read data holds
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# the chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; with scan_en low every flip-flop takes its functional input"

# asynchronous port resets, each into its own domain through reset_sync
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "port resets are asynchronous; each enters its domain through a two-stage reset synchronizer"

# register handshake and each side's view of the other's reset
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_bridge.core_ack", "u_core_reset.stage", "u_reg_reset.stage"]
reason = "four-phase request and acknowledge, and the reset state of the other domain, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_write_data"]
reason = "held by the master until reg_ack; the core takes them behind a clock gate that opens on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.reply_error", "u_reg_bridge.reply_read_data"]
reason = "held while the core acknowledge is high; the port registers load them on the synchronized acknowledge"
