# Unexpected-message filter in a tall outline: limits from the specification
# Same function, clocks, modes, port budgets and macros as the 1.06 GHz base,
# laid out at 1:1.6 (width to height) with the same core area.
kind = "block"
kit = "asap7"

# planned size 48,000 cells; ceiling at twice that
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# targets hold at SS; macro power is the specification's estimate
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeram7_256x32 = 1.0

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk", "fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# headers and probes from the adjacent match unit
[[timing.port]]
name = ["hdr_valid", "hdr_ready", "hdr_data", "probe_valid", "probe_ready", "probe_data"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# results to the receive DMA
[[timing.port]]
name = ["result_valid", "result_ready", "result_data"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AHB-Lite on the fabric clock, its reset released synchronously
[[timing.port]]
name = ["fab_rst_n", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan ports in every mode; shift gives 3 ns
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every other port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clocks and the core reset: drivers only
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency from the workload run of the testbench
[[goal]]
figure = "bench_exact_cycles_per_op"
max = 2.0

[[goal]]
figure = "bench_exact_latency_cycles"
max = 6

[[goal]]
figure = "bench_wildcard_latency_cycles"
max = 72

# the base's core area at 1:1.6 (core about 136.13 x 217.62 um, die about
# 140.45 x 221.94 um)
[[goal]]
figure = "die_area_um2"
max = 31200.0
