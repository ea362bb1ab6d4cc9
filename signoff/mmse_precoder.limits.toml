# Urubamba-MMSE sign-off limits, from the specification
kind = "block"
kit = "asap7"

# ceiling: twice the estimate of 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# assumed SRAM power
[power]
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeregfile_128x64 = 3.0

# core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# sounding and Type II streams, neighbours adjacent
[[timing.port]]
name = "srs_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "csi_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# precoder output, consumer across the carrier
[[timing.port]]
name = "prec_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 4.0

# sustained workload, eight back-to-back subbands of eight users
[[goal]]
figure = "bench_cycles_per_subband"
max = 4096

# outline fixed at RTL freeze: 52% starting utilization at 3:2, die 208.872 x 140.67 um
[[goal]]
figure = "die_area_um2"
min = 29381.9
max = 29382.1
