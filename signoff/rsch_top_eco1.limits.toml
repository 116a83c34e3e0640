kind = "block"
kit = "asap7"
cells = 32000                     # twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 1.5                 # the top's share of the 2% static drop, on every supply net

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.25               # crossings and asynchronous resets, one core_clk period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

[[timing.port]]
name = ["evt_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["cmp_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["dsp_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["rel_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.tv_sensor = 0.4

[[goal]]
figure = "bench_admit_per_kcycle"
min = 1000

[[goal]]
figure = "bench_complete_per_kcycle"
min = 1000

[[goal]]
figure = "bench_release_per_kcycle"
min = 1000

[[goal]]
figure = "bench_release_latency_cycles"
max = 16

[[goal]]
figure = "die_area_um2"
max = 49300                       # the outline at RTL freeze, 302.56 x 161.46 um, from four slices, 12 um channels and the spine
