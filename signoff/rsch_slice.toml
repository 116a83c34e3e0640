include = "signoff/rsch_slice.limits.toml"
design = "designs/rsch_slice.json"

# The database that layout and timing read: the final one unless a stage is named (-D stage=4_cts).
[vars]
stage = "6_final"

[files]
synth = "build/rsch_slice/results/1_2_yosys.v"
odb = "build/rsch_slice/results/$stage.odb"
gds = "build/rsch_slice/results/6_final.gds"

# POWER
# Activity is taken over the workload's measurement window, core edges 1988 to 3987 of the bench, where admissions,
# completions and releases run at one a cycle. The ring configuration before it and the drain after it would
# otherwise dilute the figure.
[power]
from_ns = 2483.281
to_ns = 4983.281

# MEMORIES
# Sign-off reads the flow's copies of the memories' Liberty, which have no internal power or leakage, at every
# corner. Each memory then counts with the specification's figure from macro_mw, and the platform's clock pin
# energy is not added on top.
[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]
lib = { slow = "build/rsch_slice/macros/fakeregfile_128x64.lib", typical = "build/rsch_slice/macros/fakeregfile_128x64.lib", fast = "build/rsch_slice/macros/fakeregfile_128x64.lib" }

# Models for the rest of the top, which the bench builds around the slice
[[macro]]
name = "fakeram_256x128"
model = ["views/fakeram_256x128.sv"]
lib = { slow = "build/rsch_top/macros/fakeram_256x128.lib", typical = "build/rsch_top/macros/fakeram_256x128.lib", fast = "build/rsch_top/macros/fakeram_256x128.lib" }

[[macro]]
name = "tv_sensor"
model = ["views/tv_sensor.sv"]

# SCAN
# The RTL has the scan ports with the outputs tied low. The flow swaps the flops for scan flops and stitches
# the chains after placement, so they are compared with scan enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["mesh_data[72]", "mesh_data[73]", "mesh_data[74]", "mesh_data[75]", "mesh_data[76]", "mesh_data[77]"]
reason = "bits 72 to 75 of a flit are reserved in every class, and the destination slice (bits 76 and 77) is spent by the mesh"

# CLOCK CROSSINGS
# The ring node reaches the pipeline's state by a four-phase handshake (specification, Configuration ring).
[[crossing]]
scheme = "synchroniser"
from = ["u_pipeline.ready", "u_ring_bridge.ack", "u_ring_bridge.req"]
reason = "handshake flags and the core-ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
to = ["u_ring_bridge.access_write", "u_ring_bridge.access_address", "u_ring_bridge.access_data"]
reason = "request fields stay stable while the request is high, and are taken on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.result_error", "u_ring_bridge.result_data"]
to = ["u_ring_bridge.done_error", "u_ring_bridge.done_data"]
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
scheme = "static"
from = ["slice_id"]
reason = "tied at the top, so it never changes while either clock runs"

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

# Chains 0 to 2 shift on core_clk and chain 3 on ring_clk. Each scan port takes 40% of its clock's period: the link
# budgets in function mode (0.5 ns and 2.0 ns), 4.0 ns of the 100 MHz shift clock in shift mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

# Static inputs: the tie cells and test pins sit beside the slice at the top.
[[timing.port]]
name = ["slice_id*", "scan_en", "test_mode"]
input_ns = [0.0, 0.25]
