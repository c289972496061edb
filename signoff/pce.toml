# Partition cost engine sign-off

include = "signoff/pce.limits.toml"
design = "design.json"

# The build folder; -D build=FOLDER judges another build of the same sources
[vars]
build = "build/pce"

[files]
synth = "$build/synth/pce.v"
def = "$build/final/pce.def"
gds = "$build/final/pce.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_shift.sdc"]

# Macros: the kit's views, with behavioural models of our own
[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan; scan_out is tied low in the RTL until then"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is synchronized by two flops in the core and in the ring domain and used synchronously"

# Test mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "scan_en"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives both resets and scan_en with the shift clocks, and holds the resets inactive while it shifts"

# Ring-to-core handshake: four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_control_ring.u_ring_node.cmd_req", "u_control_ring.u_control_registers.cmd_ack"]
reason = "request and acknowledge of the four-phase handshake between the ring and the core"

[[crossing]]
scheme = "qualified"
from = ["u_control_ring.u_ring_node.cmd_code", "u_control_ring.u_ring_node.cmd_bank", "u_control_ring.u_ring_node.cmd_number", "u_control_ring.u_ring_node.cmd_data"]
reason = "command fields held stable from the request's rise until the acknowledge returns, and read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control_ring.u_control_registers.result_served", "u_control_ring.u_control_registers.result_data"]
reason = "result held stable while the acknowledge is high, and read by the ring only after the synchronized acknowledge"

# Activity for power
[power]
workload = "test=workload"

# Scan ports in functional mode: scan_en is held low, so scan_in reaches
# no register and scan_out carries the last flop of its chain. The shift
# share of the period (40%) bounds them, as in the shift mode's budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.276]
output_ns = [0.0, 0.276]
