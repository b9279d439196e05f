# Caserta-UMVE engine, 1.1 GHz derivative with four 256x256 plane banks: limits from the block implementation specification
# The core clock is 1.1 GHz; every other limit is the 1.1 GHz grade's, with each wide plane bank taken at twice a 256x128 bank
kind = "block"
kit = "asap7"

# twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
# a wide bank does the accesses of a pair of 6 mW banks; 12 mW and 3 mW at 1.0 GHz, scaled with the access rate
fakeram7_256x256 = 13.2
fakeram7_128x64 = 3.3

# core clock, functional mode, 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# APB clock, functional mode
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# every clock in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# plane write, on the notch edges
[[timing.port]]
name = "plane_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# source write, on the notch edges
[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# CU descriptor, west edge
[[timing.port]]
name = "cu_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# result, west edge
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# decision, west edge
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# APB, south edge, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# sustained 16x16 CUs with full plane loads: one CU per 512 plane transfers, little more
[[goal]]
figure = "bench_cu_cycles"
max = 560

# one 16x16 CU with planes and source resident: 65 candidates at four read cycles each, plus pipeline
[[goal]]
figure = "bench_search_cycles"
max = 300

# outline at RTL freeze: 54% starting utilization over the L gives S = 211.68 um; the bounding square
[[goal]]
figure = "die_area_um2"
max = 44808.5
