# mtp sign-off configuration

include = "signoff/mtp.limits.toml"
design = "design.json"
patience = 4

[vars]
stage = "6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtp_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[goal]]
figure = "bench_max_alternating_pair_cycles"
max = 16.0

# Outline frozen with the RTL
[[goal]]
figure = "die_width_um"
min = 306.00
max = 306.03

[[goal]]
figure = "die_height_um"
min = 191.15
max = 191.17

[power]
workload = "test=workload"

# Standard-cell power on the sustained workload
# The SRAMs' views charge every clock edge, so their figure is left out.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 47.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps in the scan flip-flops before placement and stitches them into 16 chains after it, and until then the RTL ties scan_out low."

# Port budgets in mode shift
# The stream and register ports keep their functional delays while scan_en is high, and the scan
# ports have 40% of the 10 ns shift period. scan_en is timed to the clock gates in this mode.
[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in mode func
# The SDC keeps their delays while scan_en is held low, at 40% of their chain's clock period:
# 0.3636 ns on clk, and 1.6 ns for scan_in[15] and scan_out[15] on cfg_clk, which this covers.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3636]
output_ns = [0.0, 0.3636]

# Structure
[[allow]]
what = "unread_input"
names = ["cfg_wdata[7]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]",
         "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]",
         "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "CLUSTER_LIMITS is the only writable register, with its two 7-bit fields in bits 6:0 and 14:8, and writes ignore the other bits."

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request", "u_config_crossing.acknowledge", "u_status_crossing.request", "u_status_crossing.acknowledge"]
reason = "Four-phase request and acknowledge of the configuration and status handshakes, each through two flip-flops of the receiving clock."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "The core reset is asserted and released through the two-stage synchronizer of clk."

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
reason = "The register port reset is asserted and released through the two-stage synchronizer of cfg_clk."

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.held_status"]
reason = "The status snapshot is held on clk while the request is high, and cfg_clk captures it only after the synchronized request rises."

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.held_vertex_limit", "u_config_crossing.held_triangle_limit"]
reason = "The limits are held on cfg_clk while the request is high, and clk takes them only after the synchronized request rises."
