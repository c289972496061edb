# Partition cost engine sign-off

include = "signoff/pce.limits.toml"
design = "design.json"

# The timing audit of the slow corner ran past its 60 minutes at 277,000 cells
patience = 3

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

# Input bits that no beat format uses
[[allow]]
what = "unread_input"
names = ["luma_data[241]", "luma_data[242]", "luma_data[243]", "luma_data[244]", "luma_data[245]",
         "luma_data[246]", "luma_data[247]", "luma_data[248]", "luma_data[249]", "luma_data[250]",
         "src_tdata[80]", "src_tdata[81]", "src_tdata[82]", "src_tdata[83]", "src_tdata[84]", "src_tdata[85]",
         "src_tdata[86]", "src_tdata[87]", "src_tdata[88]", "src_tdata[89]", "src_tdata[90]", "src_tdata[91]",
         "src_tdata[92]", "src_tdata[93]", "src_tdata[94]", "src_tdata[95]", "src_tdata[96]", "src_tdata[97]",
         "src_tdata[98]", "src_tdata[99]", "src_tdata[100]", "src_tdata[101]", "src_tdata[102]", "src_tdata[103]",
         "src_tdata[104]", "src_tdata[105]", "src_tdata[106]", "src_tdata[107]", "src_tdata[108]", "src_tdata[109]",
         "src_tdata[110]", "src_tdata[111]", "src_tdata[112]", "src_tdata[113]", "src_tdata[114]", "src_tdata[115]",
         "src_tdata[116]", "src_tdata[117]", "src_tdata[118]", "src_tdata[119]", "src_tdata[120]", "src_tdata[121]",
         "src_tdata[122]", "src_tdata[123]", "src_tdata[124]", "src_tdata[125]", "src_tdata[126]", "src_tdata[127]"]
reason = "the interface specification leaves bits 250:241 of every luma beat and bits 127:80 of every source beat unused, and the engine ignores them"

# The rtl check reads the RTL with read_slang, which flattens an unpacked array with element 0 at
# its top bits: element i of an array of N words of W bits becomes bits (N-1-i)*W to (N-1-i)*W+W-1
# (seen on a four-word test module). Synthesis names element i's bit j as NAME[i] for one-bit words
# and NAME[i][j] for wider ones. One-bit arrays therefore pair crossed (element i with element
# N-1-i) and wider ones not at all. These are the cost lanes' arrays of registers that are
# assigned whole, which read_slang keeps as one flat vector (run signoff-l5 listed them unpaired or
# differing), and the lane reduction's two-dimensional array of one-bit words step_lane, whose inner
# dimension read_slang also reverses (step_lane[o][m] is read as bit PAIRS-1-m of word o, seen on a
# three-by-two test module; run signoff-l6 listed it and the magnitude bits that it feeds as
# differing). make equiv-final proves the final netlist equal to the RTL, these registers included.
[[retimed]]
registers = ["g_lane*.u_cost_lane.round_up_q*", "g_lane*.u_cost_lane.residual_q*", "g_lane*.u_cost_lane.row_q*",
             "u_lane_reduction.step_lane*"]
reason = "arrays of words that the rtl check's reading flattens in reverse element order, so that their bits pair crossed or not at all with the netlist's; the equivalence check of the final netlist covers them"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is synchronized by two flops in the core and in the ring domain and used synchronously"

# Test mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives both resets with the shift clocks and holds them inactive while it shifts; scan_en has input delays in the shift mode and is timed as synchronous"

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
