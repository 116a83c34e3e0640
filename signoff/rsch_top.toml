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
lib = { slow = "build/rsch_slice/results/rsch_slice_slow.lib", fast = "build/rsch_slice/results/rsch_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/rsch_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rsch_top.sdc"]
