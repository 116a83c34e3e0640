include = "signoff/rsch_slice.limits.toml"
design = "designs/rsch_slice.json"

[files]
synth = "build/rsch_slice/results/1_2_yosys.v"
odb = "build/rsch_slice/results/6_final.odb"
gds = "build/rsch_slice/results/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

# Models for the rest of the top, which the bench builds around the slice
[[macro]]
name = "fakeram_256x128"
model = ["views/fakeram_256x128.sv"]

[[macro]]
name = "tv_sensor"
model = ["views/tv_sensor.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/rsch_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rsch_slice.sdc"]

# PORT BUDGETS
# Derived in the specification (Slice port budgets) from the top floorplan, for all four placements.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["mesh_*", "dsp_*", "rel_*"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Static inputs: the tie cells and test pins sit beside the slice at the top.
[[timing.port]]
name = ["slice_id*", "scan_en", "test_mode"]
input_ns = [0.0, 0.25]
