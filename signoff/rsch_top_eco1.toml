include = "signoff/rsch_top_eco1.limits.toml"
design = "designs/rsch_top_eco1.json"

# The metal-only change of release 1.3 on release 1.2's routed top. files.synth is the patched RTL synthesized as
# the base top was, and the layout is the ECO stage's.
[files]
synth = "build/rsch_top_eco1/results/1_2_yosys.v"
odb = "build/rsch_top_eco1/results/6_final.odb"
gds = "build/rsch_top_eco1/results/6_final.gds"

# FROZEN
# Everything below the changed wiring stays as release 1.2 built it. The ECO's nets are routed on M1 to M6 with
# the vias between them, so M7 to M9 and V6 to V8 are unchanged.
[frozen]
start = "build/rsch_top/results/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = "a metal-only change: spare cells rewired, no cell added, removed, moved or resized"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 22 nets that the ECO connects (flow/scripts/eco1_rewire.py lists them): 8 new nets on the spares' outputs,
# 10 nets that they tap and 4 that lose pins, the spares' tie nets among them. No other net is routed again.
[[goal]]
figure = "nets_rerouted"
max = 22

# SUPPLY BUMPS
# The digital bumps stand on a 40 um grid, VDD and VSS in a checkerboard, and feed the M8/M9 mesh at points on
# their own net's M9 straps under each 16 um pad. The sensor's rail has two bumps of its own on its M9 straps.
[power]
# Activity over the workload's measurement window, core edges 1988 to 3987, where the bench sustains one event a
# cycle. The slice's configuration uses the same window.
from_ns = 2483.281
to_ns = 4983.281

# Written by flow/scripts/top_bumps.tcl from 2_floorplan.odb, a line for each bump
sources.VDD = [
  ["M9", 32.940, 15.000], ["M9", 32.940, 19.000], ["M9", 32.940, 23.000], ["M9", 32.940, 27.000], ["M9", 27.080, 15.000], ["M9", 27.080, 19.000], ["M9", 27.080, 23.000], ["M9", 27.080, 27.000], ["M9", 21.080, 15.000], ["M9", 21.080, 19.000], ["M9", 21.080, 23.000], ["M9", 21.080, 27.000],
  ["M9", 111.080, 15.000], ["M9", 111.080, 19.000], ["M9", 111.080, 23.000], ["M9", 111.080, 27.000], ["M9", 105.080, 15.000], ["M9", 105.080, 19.000], ["M9", 105.080, 23.000], ["M9", 105.080, 27.000], ["M9", 99.080, 15.000], ["M9", 99.080, 19.000], ["M9", 99.080, 23.000], ["M9", 99.080, 27.000],
  ["M9", 189.080, 15.000], ["M9", 189.080, 19.000], ["M9", 189.080, 23.000], ["M9", 189.080, 27.000], ["M9", 183.080, 15.000], ["M9", 183.080, 19.000], ["M9", 183.080, 23.000], ["M9", 183.080, 27.000],
  ["M9", 272.940, 15.000], ["M9", 272.940, 19.000], ["M9", 272.940, 23.000], ["M9", 272.940, 27.000], ["M9", 267.080, 15.000], ["M9", 267.080, 19.000], ["M9", 267.080, 23.000], ["M9", 267.080, 27.000], ["M9", 261.080, 15.000], ["M9", 261.080, 19.000], ["M9", 261.080, 23.000], ["M9", 261.080, 27.000],
  ["M9", 69.080, 55.000], ["M9", 69.080, 59.000], ["M9", 69.080, 63.000], ["M9", 69.080, 67.000], ["M9", 63.080, 55.000], ["M9", 63.080, 59.000], ["M9", 63.080, 63.000], ["M9", 63.080, 67.000],
  ["M9", 152.940, 55.000], ["M9", 152.940, 59.000], ["M9", 152.940, 63.000], ["M9", 152.940, 67.000], ["M9", 147.080, 55.000], ["M9", 147.080, 59.000], ["M9", 147.080, 63.000], ["M9", 147.080, 67.000], ["M9", 141.080, 55.000], ["M9", 141.080, 59.000], ["M9", 141.080, 63.000], ["M9", 141.080, 67.000],
  ["M9", 231.080, 55.000], ["M9", 231.080, 59.000], ["M9", 231.080, 63.000], ["M9", 231.080, 67.000], ["M9", 225.080, 55.000], ["M9", 225.080, 59.000], ["M9", 225.080, 63.000], ["M9", 225.080, 67.000], ["M9", 219.080, 55.000], ["M9", 219.080, 59.000], ["M9", 219.080, 63.000], ["M9", 219.080, 67.000],
  ["M9", 32.940, 95.000], ["M9", 32.940, 99.000], ["M9", 32.940, 103.000], ["M9", 32.940, 107.000], ["M9", 27.080, 95.000], ["M9", 27.080, 99.000], ["M9", 27.080, 103.000], ["M9", 27.080, 107.000], ["M9", 21.080, 95.000], ["M9", 21.080, 99.000], ["M9", 21.080, 103.000], ["M9", 21.080, 107.000],
  ["M9", 111.080, 95.000], ["M9", 111.080, 99.000], ["M9", 111.080, 103.000], ["M9", 111.080, 107.000], ["M9", 105.080, 95.000], ["M9", 105.080, 99.000], ["M9", 105.080, 103.000], ["M9", 105.080, 107.000], ["M9", 99.080, 95.000], ["M9", 99.080, 99.000], ["M9", 99.080, 103.000], ["M9", 99.080, 107.000],
  ["M9", 189.080, 95.000], ["M9", 189.080, 99.000], ["M9", 189.080, 103.000], ["M9", 189.080, 107.000], ["M9", 183.080, 95.000], ["M9", 183.080, 99.000], ["M9", 183.080, 103.000], ["M9", 183.080, 107.000],
  ["M9", 272.940, 95.000], ["M9", 272.940, 99.000], ["M9", 272.940, 103.000], ["M9", 272.940, 107.000], ["M9", 267.080, 95.000], ["M9", 267.080, 99.000], ["M9", 267.080, 103.000], ["M9", 267.080, 107.000], ["M9", 261.080, 95.000], ["M9", 261.080, 99.000], ["M9", 261.080, 103.000], ["M9", 261.080, 107.000],
  ["M9", 69.080, 135.000], ["M9", 69.080, 139.000], ["M9", 69.080, 143.000], ["M9", 69.080, 147.000], ["M9", 63.080, 135.000], ["M9", 63.080, 139.000], ["M9", 63.080, 143.000], ["M9", 63.080, 147.000],
  ["M9", 152.940, 135.000], ["M9", 152.940, 139.000], ["M9", 152.940, 143.000], ["M9", 152.940, 147.000], ["M9", 147.080, 135.000], ["M9", 147.080, 139.000], ["M9", 147.080, 143.000], ["M9", 147.080, 147.000], ["M9", 141.080, 135.000], ["M9", 141.080, 139.000], ["M9", 141.080, 143.000], ["M9", 141.080, 147.000],
  ["M9", 231.080, 135.000], ["M9", 231.080, 139.000], ["M9", 231.080, 143.000], ["M9", 231.080, 147.000], ["M9", 225.080, 135.000], ["M9", 225.080, 139.000], ["M9", 225.080, 143.000], ["M9", 225.080, 147.000], ["M9", 219.080, 135.000], ["M9", 219.080, 139.000], ["M9", 219.080, 143.000], ["M9", 219.080, 147.000],
]
sources.VSS = [
  ["M9", 72.080, 15.000], ["M9", 72.080, 19.000], ["M9", 72.080, 23.000], ["M9", 72.080, 27.000], ["M9", 66.080, 15.000], ["M9", 66.080, 19.000], ["M9", 66.080, 23.000], ["M9", 66.080, 27.000], ["M9", 60.080, 15.000], ["M9", 60.080, 19.000], ["M9", 60.080, 23.000], ["M9", 60.080, 27.000],
  ["M9", 150.080, 15.000], ["M9", 150.080, 19.000], ["M9", 150.080, 23.000], ["M9", 150.080, 27.000], ["M9", 144.080, 15.000], ["M9", 144.080, 19.000], ["M9", 144.080, 23.000], ["M9", 144.080, 27.000], ["M9", 138.440, 15.000], ["M9", 138.440, 19.000], ["M9", 138.440, 23.000], ["M9", 138.440, 27.000],
  ["M9", 228.080, 15.000], ["M9", 228.080, 19.000], ["M9", 228.080, 23.000], ["M9", 228.080, 27.000], ["M9", 222.080, 15.000], ["M9", 222.080, 19.000], ["M9", 222.080, 23.000], ["M9", 222.080, 27.000],
  ["M9", 30.080, 55.000], ["M9", 30.080, 59.000], ["M9", 30.080, 63.000], ["M9", 30.080, 67.000], ["M9", 24.080, 55.000], ["M9", 24.080, 59.000], ["M9", 24.080, 63.000], ["M9", 24.080, 67.000], ["M9", 18.440, 55.000], ["M9", 18.440, 59.000], ["M9", 18.440, 63.000], ["M9", 18.440, 67.000],
  ["M9", 108.080, 55.000], ["M9", 108.080, 59.000], ["M9", 108.080, 63.000], ["M9", 108.080, 67.000], ["M9", 102.080, 55.000], ["M9", 102.080, 59.000], ["M9", 102.080, 63.000], ["M9", 102.080, 67.000],
  ["M9", 192.080, 55.000], ["M9", 192.080, 59.000], ["M9", 192.080, 63.000], ["M9", 192.080, 67.000], ["M9", 186.080, 55.000], ["M9", 186.080, 59.000], ["M9", 186.080, 63.000], ["M9", 186.080, 67.000], ["M9", 180.080, 55.000], ["M9", 180.080, 59.000], ["M9", 180.080, 63.000], ["M9", 180.080, 67.000],
  ["M9", 270.080, 55.000], ["M9", 270.080, 59.000], ["M9", 270.080, 63.000], ["M9", 270.080, 67.000], ["M9", 264.080, 55.000], ["M9", 264.080, 59.000], ["M9", 264.080, 63.000], ["M9", 264.080, 67.000], ["M9", 258.440, 55.000], ["M9", 258.440, 59.000], ["M9", 258.440, 63.000], ["M9", 258.440, 67.000],
  ["M9", 72.080, 95.000], ["M9", 72.080, 99.000], ["M9", 72.080, 103.000], ["M9", 72.080, 107.000], ["M9", 66.080, 95.000], ["M9", 66.080, 99.000], ["M9", 66.080, 103.000], ["M9", 66.080, 107.000], ["M9", 60.080, 95.000], ["M9", 60.080, 99.000], ["M9", 60.080, 103.000], ["M9", 60.080, 107.000],
  ["M9", 228.080, 95.000], ["M9", 228.080, 99.000], ["M9", 228.080, 103.000], ["M9", 228.080, 107.000], ["M9", 222.080, 95.000], ["M9", 222.080, 99.000], ["M9", 222.080, 103.000], ["M9", 222.080, 107.000],
  ["M9", 30.080, 135.000], ["M9", 30.080, 139.000], ["M9", 30.080, 143.000], ["M9", 30.080, 147.000], ["M9", 24.080, 135.000], ["M9", 24.080, 139.000], ["M9", 24.080, 143.000], ["M9", 24.080, 147.000], ["M9", 18.440, 135.000], ["M9", 18.440, 139.000], ["M9", 18.440, 143.000], ["M9", 18.440, 147.000],
  ["M9", 108.080, 135.000], ["M9", 108.080, 139.000], ["M9", 108.080, 143.000], ["M9", 108.080, 147.000], ["M9", 102.080, 135.000], ["M9", 102.080, 139.000], ["M9", 102.080, 143.000], ["M9", 102.080, 147.000],
  ["M9", 192.080, 135.000], ["M9", 192.080, 139.000], ["M9", 192.080, 143.000], ["M9", 192.080, 147.000], ["M9", 186.080, 135.000], ["M9", 186.080, 139.000], ["M9", 186.080, 143.000], ["M9", 186.080, 147.000], ["M9", 180.080, 135.000], ["M9", 180.080, 139.000], ["M9", 180.080, 143.000], ["M9", 180.080, 147.000],
  ["M9", 270.080, 135.000], ["M9", 270.080, 139.000], ["M9", 270.080, 143.000], ["M9", 270.080, 147.000], ["M9", 264.080, 135.000], ["M9", 264.080, 139.000], ["M9", 264.080, 143.000], ["M9", 264.080, 147.000], ["M9", 258.440, 135.000], ["M9", 258.440, 139.000], ["M9", 258.440, 143.000], ["M9", 258.440, 147.000],
]
sources.VDDA = [
  ["M9", 137.800, 97.165], ["M9", 137.800, 99.495], ["M9", 137.800, 101.825], ["M9", 137.800, 104.155],
]
sources.VSSA = [
  ["M9", 158.300, 97.250], ["M9", 158.300, 99.750], ["M9", 158.300, 102.250], ["M9", 158.300, 104.750], ["M9", 152.800, 97.250], ["M9", 152.800, 99.750], ["M9", 152.800, 102.250], ["M9", 152.800, 104.750],
]

# MEMORIES
# The flow's copies of the memories' Liberty without internal power or leakage, at every corner, so that each
# memory counts with its macro_mw figure.
[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]
lib = { slow = "build/rsch_slice/macros/fakeregfile_128x64.lib", typical = "build/rsch_slice/macros/fakeregfile_128x64.lib", fast = "build/rsch_slice/macros/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["views/fakeram_256x128.sv"]
lib = { slow = "build/rsch_top/macros/fakeram_256x128.lib", typical = "build/rsch_top/macros/fakeram_256x128.lib", fast = "build/rsch_top/macros/fakeram_256x128.lib" }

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

# SYNTHESIS
# Yosys found these registers constant and removed them: bit 47 of a node's held answer, which every answer sets,
# and a turn flag with a single eligible requester.
[[retimed]]
registers = ["u_sensor_node.u_node.held_answer[47]", "u_registers.u_node.held_answer[47]",
  "g_router[0].u_router.u_y_arbiter.u_turn.eligible", "g_router[1].u_router.u_y_arbiter.u_turn.eligible",
  "g_router[2].u_router.u_y_arbiter.u_turn.eligible", "g_router[3].u_router.u_y_arbiter.u_turn.eligible"]
reason = "synthesis removed these registers as constant, so what they feed rests on the random runs"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["rel_data[23]", "rel_data[24]", "rel_data[25]", "rel_data[26]", "rel_data[27]", "rel_data[28]",
  "rel_data[29]", "rel_data[30]", "rel_data[31]", "rel_data[32]", "rel_data[33]", "rel_data[34]", "rel_data[35]",
  "rel_data[36]", "rel_data[37]", "rel_data[38]", "rel_data[39]", "rel_data[40]", "rel_data[41]", "rel_data[42]",
  "rel_data[43]", "rel_data[44]", "rel_data[45]", "rel_data[46]", "rel_data[47]", "rel_data[48]", "rel_data[49]",
  "rel_data[50]", "rel_data[51]", "rel_data[52]", "rel_data[53]", "rel_data[54]", "rel_data[55]", "rel_data[56]",
  "rel_data[57]", "rel_data[58]", "rel_data[59]", "rel_data[60]", "rel_data[61]", "rel_data[62]", "rel_data[63]"]
reason = "reserved bits of a release word, driven to zero as the interface specifies"

[[allow]]
what = "unread_input"
names = ["cmp_data[21]", "cmp_data[22]", "cmp_data[23]", "cmp_data[24]", "cmp_data[25]", "cmp_data[26]",
  "cmp_data[27]", "cmp_data[28]", "cmp_data[29]", "cmp_data[30]", "cmp_data[31]", "cmp_data[32]", "cmp_data[33]",
  "cmp_data[34]", "cmp_data[35]", "cmp_data[36]", "cmp_data[37]", "cmp_data[38]", "cmp_data[39]", "cmp_data[40]",
  "cmp_data[41]", "cmp_data[42]", "cmp_data[43]", "cmp_data[44]", "cmp_data[45]", "cmp_data[46]", "cmp_data[47]"]
reason = "reserved bits of a completion word, which the interface lets the cores fill freely"

# CLOCK CROSSINGS
# The top registers' node reaches core-domain state by the same four-phase handshake as a slice's node.
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.initialized", "u_registers.u_bridge.ack", "u_registers.u_bridge.req"]
reason = "handshake flags and the core-ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_node.request_write", "u_registers.u_node.request_node", "u_registers.u_node.request_address",
  "u_registers.u_node.request_data"]
to = ["u_registers.u_bridge.access_write", "u_registers.u_bridge.access_node", "u_registers.u_bridge.access_address",
  "u_registers.u_bridge.access_data"]
reason = "request fields stay stable while the request is high, and are taken on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_bridge.result_error", "u_registers.u_bridge.result_data"]
to = ["u_registers.u_bridge.done_error", "u_registers.u_bridge.done_data"]
reason = "result fields stay stable while the acknowledge is high, and are taken once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the three-flop reset synchronizer of core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the three-flop reset synchronizer of ring_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_slice*.core_rst_n", "u_slice*.ring_rst_n"]
modes = ["func"]
reason = "each slice synchronizes both resets in its own domains, which the slice's own crossings check covers"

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

# Scan data ports get 40% of their chain's clock period in each mode: 0.5 ns on core_clk and 2.0 ns on the ring_clk
# chains in function mode, 4.0 ns of the 100 MHz shift clock in shift mode. Scan inputs take 30% in shift mode
# (3.0 ns), since each runs straight into a slice's scan input, whose 40% also covers the top's wire.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 30]
output_pct = [0, 40]

# OUTLINE
# The outline that flow/floorplan.py builds from the synthesized cell area at 1.8:1, 291.6 x 162.0 um.
[[goal]]
figure = "die_area_um2"
max = 47239.2
