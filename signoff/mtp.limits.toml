# Gerenuk-MTP micro-triangle packer: the specification's limits for the block mtp.

kind = "block"
kit = "asap7"
cells = 100000                       # twice the first estimate of 50,000 cells; synthesis may hold 1.5 times this

[limits]
ir_drop_pct = 3.0                    # static drop per rail

[routing]
top_layer = "M7"                     # signals on M1-M7
top_supply_layer = "M9"              # power on M8-M9

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram_256x128 = 3.0, fakeram7_256x32 = 1.0 }

# Corners: SS 0.63 V 100 C for setup, FF for hold
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909                    # core clock, 1.1 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0                      # register port clock, 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                     # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# Port budgets by interface
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.410]              # west input stream from the L2 fabric
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_ns = [0.0, 0.365]             # east output stream to the BVH builder
input_ns = [0.0, 0.365]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]                # north register port, against cfg_clk
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput, over every run that prints it
[[goal]]
figure = "bench_max_level3_block_cycles"
max = 12.0

[[goal]]
figure = "bench_max_small_triangle_cycles"
max = 4.0

# Outline, frozen with the RTL: die 306.018 x 191.160 um (1.6:1) at 47% starting utilization
[[goal]]
figure = "die_area_um2"
min = 58380.0
max = 58620.0
