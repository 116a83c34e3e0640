source [file join [file dirname [info script]] pin_placement.tcl]

# Every signal pin is on the east edge, which faces the spine at the top. The order follows the data flow from
# the south end: mesh input, dispatch, release, ring, then test, resets and clocks. All are on M4, since a copy
# mirrored about the x axis cannot keep pins of two layers on the top's tracks.
set ports [port_names {
  mesh_valid mesh_data[*] mesh_credit[*]
  dsp_valid dsp_data[*] dsp_credit
  rel_valid rel_data[*] rel_credit
  ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]
  scan_in[*] scan_out[*] scan_en test_mode slice_id[*]
  core_rst_n ring_rst_n core_clk ring_clk
}]

set core [[ord::get_db_block] getCoreArea]
set low [ord::dbu_to_microns [$core yMin]]
set high [ord::dbu_to_microns [$core yMax]]
place_edge_pins $ports east $low $high {M4}

set missing [expr {[llength [get_ports *]] - [llength $ports]}]
if {$missing} {
  error "slice pins: $missing ports have no place on the east edge"
}
