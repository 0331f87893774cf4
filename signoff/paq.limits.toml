# Hasselt-PAQ engine, level paq: the specification's limits.

kind = "block"
kit = "asap7"

# About 50,000 instances planned; the ceiling is twice that, since
# synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.5

# Clocks, by mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Port budgets in mode func; each interface's delay holds both ways

[[timing.port]]
name = ["s_src_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["s_rec0_*", "s_rec1_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["m_ofs_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["HSEL", "HADDR*", "HTRANS*", "HWRITE", "HSIZE*", "HWDATA*", "HREADY", "HRDATA*", "HREADYOUT", "HRESP", "HRESETn", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Drivers and loads of every port, in every mode

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput on 960x540 frames: ingest at one pixel per lane per cycle,
# a solve of at most 3,500 cycles, and a sustained frame no longer than
# its ingest plus one solve, counted from the end of the frame before it.
# The solve of the largest frame (1,024x512, 2,048 blocks) is bounded too.

[[goal]]
figure = "ingest_lane_cycles"
value = "bench_ingest_cycles * bench_lanes"
max = 518400

[[goal]]
figure = "bench_solve_cycles"
max = 3500

[[goal]]
figure = "bench_largest_solve_cycles"
max = 3500

[[goal]]
figure = "sustained_extra_cycles"
value = "bench_sustained_cycles - 518400 / bench_lanes"
max = 3500

# Outline, fixed at RTL freeze: a rectangle of 231.525 x 185.220 um,
# width 1.25 times height, sized for 46% utilization at first placement

[[goal]]
figure = "die_area_um2"
min = 42880
max = 42886

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.2495
max = 1.2505
