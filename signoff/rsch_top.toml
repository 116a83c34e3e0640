include = "signoff/rsch_top.limits.toml"
design = "designs/rsch_top.json"

[files]
synth = "build/rsch_top/results/1_2_yosys.v"
odb = "build/rsch_top/results/6_final.odb"
gds = "build/rsch_top/results/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["views/fakeram_256x128.sv"]

[[macro]]
name = "tv_sensor"
lef = "views/tv_sensor.lef"
lib = { slow = "views/tv_sensor_ss.lib", typical = "views/tv_sensor_tt.lib", fast = "views/tv_sensor_ff.lib" }
model = ["views/tv_sensor.sv"]

[[macro]]
name = "rsch_slice"
lef = "build/rsch_slice/results/rsch_slice.lef"
gds = "build/rsch_slice/results/6_final.gds"
lib = { slow = "build/rsch_slice/results/rsch_slice_slow.lib", typical = "build/rsch_slice/results/rsch_slice_typical.lib", fast = "build/rsch_slice/results/rsch_slice_fast.lib" }

# SCAN
# The RTL has the scan ports with the outputs tied low. The flow swaps the flops for scan flops and stitches
# the chains after placement, so they are compared with scan enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[mode]]
name = "func"
sdc = ["flow/sdc/rsch_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rsch_top.sdc"]

# PORT BUDGETS
# The SDC keeps the function-mode budgets of each link in shift mode, where the 100 MHz clocks leave them ample.
[[timing.port]]
name = ["evt_*"]
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["cmp_*", "dsp_*"]
modes = ["shift"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["rel_*"]
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan data ports get 40% of the function-mode period of their chain's clock (0.5 ns on core_clk, 2.0 ns on the
# ring_clk chains), in both modes.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
