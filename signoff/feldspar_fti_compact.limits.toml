# Feldspar-FTI compact derivative sign-off limits, from the specification's
# targets: release 1.0's, with the derivative's narrower outline

kind = "block"
kit  = "asap7"

# Planned size about 20,000 cells at TAPS 12, as the first synthesis
# measured it (the first estimate was 50,000); the bound is twice that
cells = 40000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for the static drop analysis
[power]
macro_mw = { fakeram7_256x32 = 4.0, fakeram_256x128 = 9.0 }

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# West edge, memory controller side
[[timing.port]]
name      = "seg_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "desc_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# East edge, averaging and decimation side
[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# North edge, register ring on ring_clk
[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 4.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan shift at 100 MHz, every port
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Drivers and loads of the remaining ports, clocks included
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput: back-to-back 512-word segments leave every 512 cycles
[[goal]]
figure = "bench_segment_cycles"
max    = 512

# Read of a segment's first word to its first output sample
[[goal]]
figure = "bench_latency_cycles"
max    = 11

# Outline of the derivative: the channel column's pitch keeps the core
# 88.020 um and the die 92.340 um tall, and the regions at 65% local
# density give a die of at most 12,400 um2, about 67% utilization
[[goal]]
figure = "core_height_um"
max    = 88.02

[[goal]]
figure = "die_height_um"
max    = 92.34

[[goal]]
figure = "die_area_um2"
max    = 12400
