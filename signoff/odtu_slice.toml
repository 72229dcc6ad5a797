include = "signoff/odtu_slice.limits.toml"
design = "design.json"

[vars]
layout = "build/flow/eco/odtu_slice.def"    # CI points it at the placed layout

[files]
synth = "build/flow/synth/odtu_slice.v"
def = "$layout"
gds = "build/flow/gds/odtu_slice.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan, and the RTL ties the scan outputs low"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_rst_sync.seen_n", "u_cdc.u_core_rst_ring_sync.seen_n"]
reason = "the core reset pin clears only the first flop of each reset synchronizer, which passes both edges through two plain flops in its own clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.seen_n", "u_cdc.u_ring_rst_core_sync.seen_n"]
reason = "the ring reset pin clears only the first flop of each reset synchronizer, which passes both edges through two plain flops in its own clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_rst_sync.rst_local", "u_ring_rst_sync.rst_local"]
reason = "each side's synchronized reset reaches the other side only through the clear of a reset synchronizer there"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "ring_rst_n"]
reason = "in scan mode the reset synchronizers pass their pin straight to the registers so that the tester controls reset; scan_mode is held at 0 in the functional mode, which cuts this path"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_toggle", "u_cdc.ack_toggle"]
reason = "request and acknowledge toggles of the ring-to-core handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame"]
to = ["u_cdc.access_addr", "u_cdc.access_wdata", "u_cdc.access_write"]
reason = "the request frame is held by the ring node until the acknowledge, and the core takes it only on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata", "u_regs.access_status", "u_cdc.ack_not_ready"]
to = ["u_ring_node.frame", "u_ring_node.not_ready"]
reason = "the core changes its answer only when it completes an access, which needs a new request, and the ring node takes the answer only on the synchronized acknowledge toggle; a core reset changes ack_not_ready alone, and the node forms the status and data of its response from its own copy of that bit, so either value gives a legal answer"
