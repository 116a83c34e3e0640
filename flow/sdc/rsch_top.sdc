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
} else {
  # Without a mode the controls' paths would be timed at the function clock, which never applies: both are
  # constant in function mode, and they change only in shift mode, where the clock runs at 100 MHz, eight
  # core_clk periods. Timed at one period, the scan-enable tree to 8,600 pins missed by 79 ps at global route,
  # and setup repair took out the buffers that slew repair had put in (430 ps at SS on 47 pins).
  set_multicycle_path 8 -setup -from [get_ports {scan_en test_mode}]
  set_multicycle_path 7 -hold -end -from [get_ports {scan_en test_mode}]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The memories come with a typical view only, and the sensor's views give the same figures at every corner, so
# their arcs get twice the derate. The slice's register files are present only when the layout is read flat.
foreach macro [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64 */tv_sensor}] {
  set_timing_derate -early -cell_delay 0.90 $macro
  set_timing_derate -late -cell_delay 1.10 $macro
}

# EVENT LINK (WEST)
set core [at_mean_arrival core_clk]

set event_inputs [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$core -max 560 $event_inputs
set_input_delay {*}$core -min 0 $event_inputs
set_output_delay {*}$core -max 560 [get_ports evt_ready]
set_output_delay {*}$core -min 0 [get_ports evt_ready]

# COMPLETION LINK (WEST)
set completion_inputs [get_ports {cmp_valid cmp_data[*]}]
set_input_delay {*}$core -max 680 $completion_inputs
set_input_delay {*}$core -min 0 $completion_inputs
set_output_delay {*}$core -max 680 [get_ports cmp_credit]
set_output_delay {*}$core -min 0 [get_ports cmp_credit]

# DISPATCH LINK (EAST)
set dispatch_outputs [get_ports {dsp_valid dsp_data[*]}]
set_output_delay {*}$core -max 680 $dispatch_outputs
set_output_delay {*}$core -min 0 $dispatch_outputs
set_input_delay {*}$core -max 680 [get_ports dsp_credit]
set_input_delay {*}$core -min 0 [get_ports dsp_credit]

# RELEASE LINK (EAST)
set release_outputs [get_ports {rel_valid rel_data[*]}]
set_output_delay {*}$core -max 500 $release_outputs
set_output_delay {*}$core -min 0 $release_outputs
set_input_delay {*}$core -max 500 [get_ports rel_ready]
set_input_delay {*}$core -min 0 [get_ports rel_ready]

# FLOW HOLD MARGIN
# Without a mode, in the implementation flow, the core links' inputs ask more hold than sign-off does. Between
# global route and the routed database the event inputs' paths lost 22 ps of hold at the fast corner (top-final-2),
# where the flow had left them only its 10 ps margin, and sign-off found 12 of them short by up to 12.2 ps. The
# west inputs ask 30 ps, because flat timing counts their delay from the mean over the slices' registers too,
# which the top's tree clocks earlier than its own: at SS evt_data[25] had 18.2 ps at sign-off and -3.1 ps flat
# (release-1.2-run-1). Hold buffers cost these paths three times as much at SS as at FF, and at 45 ps a cmp_data
# path became the top's worst at global route (+95.7 ps, top-hold-1). The east inputs keep 20 ps, since
# rel_ready's paths to the release output registers set the top's setup slack.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core -min -30 [get_ports {evt_valid evt_data[*] cmp_valid cmp_data[*]}]
  set_input_delay {*}$core -min -20 [get_ports {dsp_credit rel_ready}]
}

# CONFIGURATION RING (NORTH)
set ring [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# TEST PORTS (SOUTH)
# The test controls change only between tests, so they are taken as settled at the clock edge. They also reach
# ring_clk registers, which are timed from the same core_clk launch, one core_clk period as well. Scan data ports
# get 40% of their clock's period, as the slice's ports do.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 0 $test_controls
set_input_delay {*}$core -min 0 $test_controls

# Chain 4s+3 carries slice s's ring_clk chain and the rest carry core_clk chains. Each scan port takes 40% of its
# clock's period: 500 ps and 2000 ps in function mode and in the mode-free flow, 4000 ps of the 100 MHz shift clock.
# In shift mode a scan input takes 30% (3000 ps), because it runs straight into a slice's scan input, whose own
# budget of 40% must also cover the top's wire to it (up to about 270 ps).
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain % 4 == 3} {
    set clock $ring
    set period $ring_period
  } else {
    set clock $core
    set period $core_period
  }
  set budget [expr {$period * 2 / 5}]
  set input_budget [expr {$mode eq "shift" ? $period * 3 / 10 : $budget}]
  set_input_delay {*}$clock -max $input_budget [get_ports scan_in[$chain]]
  set_input_delay {*}$clock -min 0 [get_ports scan_in[$chain]]
  set_output_delay {*}$clock -max $budget [get_ports scan_out[$chain]]
  set_output_delay {*}$clock -min 0 [get_ports scan_out[$chain]]
}

# RESETS
# Both resets are asserted asynchronously and released through a synchronizer in their own domain. Each port is
# timed from its own clock's edge, one core_clk period bounds every path from it, and release needs no hold check.
# The edge is the port's own, not the registers' mean arrival: a reference pin's latency would count against the
# bound, which ignores clock latency (in shift mode test_mode passes the port straight to rel_valid and evt_ready).
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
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
