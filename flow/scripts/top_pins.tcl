source [file join [file dirname [info script]] pin_placement.tcl]

set block [ord::get_db_block]
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set box [[$block findInst $name] getBBox]
  foreach side {xMin yMin xMax yMax} {
    set edge($name,$side) [ord::dbu_to_microns [$box $side]]
  }
}

# WEST: EVENT AND COMPLETION
# Both links enter at the mouth of the west channel, completion to the south. The channels have no rows, so a port
# net runs about 104 um from its pin to its first cell; on M2 one reached 0.3263 ns of slew at SS (top-final-6), so
# the edge pins use M4 and M6 only.
set west [port_names {cmp_credit cmp_data[*] cmp_valid evt_ready evt_data[*] evt_valid}]
place_edge_pins $west west $edge(u_slice2,yMax) $edge(u_slice0,yMin) {M4 M6}

# EAST: DISPATCH AND RELEASE
set east [port_names {dsp_credit dsp_data[*] dsp_valid rel_ready rel_data[*] rel_valid}]
place_edge_pins $east east $edge(u_slice3,yMax) $edge(u_slice1,yMin) {M4 M6}

# NORTH: RING
set north [port_names {ring_in_valid ring_in_data[*] ring_clk ring_rst_n ring_out_valid ring_out_data[*]}]
place_edge_pins $north north $edge(u_slice0,xMax) $edge(u_slice1,xMin) {M5 M7}

# SOUTH: CORE CLOCK, RESET AND TEST
set south [port_names {scan_in[*] scan_en test_mode core_rst_n core_clk scan_out[*]}]
place_edge_pins $south south $edge(u_slice2,xMax) $edge(u_slice3,xMin) {M5 M7}

set placed [expr {[llength $west] + [llength $east] + [llength $north] + [llength $south]}]
if {$placed != [llength [get_ports *]]} {
  error "top pins: [expr {[llength [get_ports *]] - $placed}] ports have no place"
}
