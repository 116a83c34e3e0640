source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period 1250
  set ring_period 5000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# The implementation flow reads this file without a mode and leaves both controls free, so that shift paths are
# repaired along with function paths. Sign-off holds them per mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Scan enable is low in function mode and high while the chains shift.
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
  # Test mode hands every reset to its port while the chains shift, and is low in function mode.
  set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]
}

# PORT ELECTRICAL
# The slice's timing views are written without the driving cell (timing_view.tcl sets ::timing_view), because
# write_timing_model would count it into every arc and the top drives the pins with its own cells.
if {!([info exists ::timing_view] && $::timing_view)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register files come with a typical view only, so their arcs get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# CORE_CLK PORTS
# The register at the far end of each link sits in the spine within about 100 um of the slice's pins, which
# takes about 200 ps at SS with its clock-to-output. 40% of the period (500 ps) on each side covers it.
set core [at_mean_arrival core_clk]
set core_budget 500
# The registers that receive the slice's outputs may be clocked later than the slice's mean, so every output
# holds its value for 50 ps after the mean arrival, in both clocks and both modes.
set output_hold 50

set mesh_inputs [get_ports {mesh_valid mesh_data[*]}]
set_input_delay {*}$core -max $core_budget $mesh_inputs
set_input_delay {*}$core -min 0 $mesh_inputs
set_output_delay {*}$core -max $core_budget [get_ports {mesh_credit[*]}]
set_output_delay {*}$core -min -$output_hold [get_ports {mesh_credit[*]}]

set dispatch_outputs [get_ports {dsp_valid dsp_data[*]}]
set_output_delay {*}$core -max $core_budget $dispatch_outputs
set_output_delay {*}$core -min -$output_hold $dispatch_outputs
set_input_delay {*}$core -max $core_budget [get_ports dsp_credit]
set_input_delay {*}$core -min 0 [get_ports dsp_credit]

set release_outputs [get_ports {rel_valid rel_data[*]}]
set_output_delay {*}$core -max $core_budget $release_outputs
set_output_delay {*}$core -min -$output_hold $release_outputs
set_input_delay {*}$core -max $core_budget [get_ports rel_credit]
set_input_delay {*}$core -min 0 [get_ports rel_credit]

# RING_CLK PORTS
set ring [at_mean_arrival ring_clk]
set ring_budget 2000

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $ring_budget $ring_outputs
set_output_delay {*}$ring -min -$output_hold $ring_outputs

# STATIC AND TEST PORTS
# The slice identity is tied and the test controls change only between tests, so each arrives after the top's
# distribution to four slices alone (250 ps). They also reach ring_clk registers, which are timed from the same
# core_clk launch. ring_clk's edges coincide with every fourth core_clk edge, so those paths get one core_clk
# period too.
# In shift mode the test controls change only between patterns of the 100 MHz scan clock, and scan enable between
# shift and capture, so they take 40% of its period there, like the scan ports.
set static_inputs [get_ports {slice_id[*] scan_en test_mode}]
set static_budget [expr {$mode eq "shift" ? $core_period * 2 / 5 : 250}]
set_input_delay {*}$core -max $static_budget $static_inputs
set_input_delay {*}$core -min 0 $static_inputs

# Chains 0 to 2 shift on core_clk and chain 3 on ring_clk. Each scan port takes 40% of its clock's period: the link
# budgets in function mode and in the mode-free flow, and 4000 ps of the 100 MHz shift clock in shift mode, where the
# top's chain wiring runs from its scan ports and between slices across the die.
set scan_core_budget [expr {$core_period * 2 / 5}]
set scan_ring_budget [expr {$ring_period * 2 / 5}]
foreach chain {0 1 2} {
  set_input_delay {*}$core -max $scan_core_budget [get_ports scan_in[$chain]]
  set_input_delay {*}$core -min 0 [get_ports scan_in[$chain]]
  set_output_delay {*}$core -max $scan_core_budget [get_ports scan_out[$chain]]
  set_output_delay {*}$core -min -$output_hold [get_ports scan_out[$chain]]
}
set_input_delay {*}$ring -max $scan_ring_budget [get_ports scan_in[3]]
set_input_delay {*}$ring -min 0 [get_ports scan_in[3]]
set_output_delay {*}$ring -max $scan_ring_budget [get_ports scan_out[3]]
set_output_delay {*}$ring -min -$output_hold [get_ports scan_out[3]]

# RESETS
# Both resets are asserted asynchronously and released through a synchronizer in their own domain. Each port is
# timed from its own clock's edge, one core_clk period bounds every path from it, and release needs no hold check.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# CLOCK CROSSINGS
# Paths between the clocks end at a synchronizer's first stage or at a bridge register that takes fields held
# stable until the synchronized handshake has passed (the request on the core side, the result on the ring side).
# One core_clk period bounds each, and no hold check applies.
set synchronizers [get_pins -hierarchical *sync/meta*/D]
set core_captures [get_pins -hierarchical *bridge/access_*/D]
set ring_captures [get_pins -hierarchical *bridge/done_*/D]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [concat $synchronizers $core_captures]
set_false_path -hold -from [get_clocks ring_clk] -to [concat $synchronizers $core_captures]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [concat $synchronizers $ring_captures]
set_false_path -hold -from [get_clocks core_clk] -to [concat $synchronizers $ring_captures]
