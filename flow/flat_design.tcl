set slice_netlist $::env(SLICE_NETLIST)
set top_netlist $::env(TOP_NETLIST)
set slice_spef $::env(SLICE_SPEF)
set top_spef $::env(TOP_SPEF)
foreach file [concat $::env(LIBERTY) $slice_netlist $top_netlist $slice_spef $top_spef $::env(SDC)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# LIBRARIES
foreach library $::env(LIBERTY) {
  read_liberty $library
}

# NETLISTS
read_verilog $slice_netlist
read_verilog $top_netlist
link_design rsch_top

set slices [lsort [lmap cell [get_cells -quiet -filter "ref_name == rsch_slice" *] { get_full_name $cell }]]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  error "rsch_top holds the slice instances {$slices}, not u_slice0 to u_slice3"
}
foreach slice $slices {
  if {[[get_cells $slice] is_leaf]} {
    error "$slice is linked to a cell, not to the slice's netlist"
  }
}
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $instance]
  }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] instances have no Liberty cell, such as [lrange $unlinked 0 4]"
}
puts "flat: [llength [sta::network_leaf_instances]] cells, rsch_top with $slices"

# PARASITICS
read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}

# A driver without a load carries no delay (the tree's dummy loads, unused input bits), so only loaded drivers
# count against the limit.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set port [sta::find_port [sta::top_instance] $name]
    if {$port ne "NULL"} {
      set pin [sta::get_port_pin $port]
    }
  }
  set loaded 1
  if {$pin ne "NULL"} {
    set edges [[lindex [$pin vertices] end] out_edge_iterator]
    set loaded [$edges has_next]
    $edges finish
  }
  if {$loaded} {
    lappend unannotated $name
  }
}
puts "flat: [llength $unannotated] loaded drivers without parasitics (limit $::env(UNANNOTATED_LIMIT))"
if {[llength $unannotated] > $::env(UNANNOTATED_LIMIT)} {
  error "[llength $unannotated] loaded drivers have no parasitics, such as [lrange $unannotated 0 4]"
}

# CONSTRAINTS
# The layout carries both clock trees, so clocks are propagated from the top's ports through the slices.
set ::clock_tree_built 1
source $::env(SDC)

# An ICG cell whose SE is held at 1 passes no clock edge in OpenSTA, which leaves the gated registers untimed in
# shift mode. scan_en is left free there, so that the function and the shift paths are both timed at the shift
# clock.
if {$::env(SIGNOFF_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {abs([get_property $pin arrival_max_rise]) > 1e6 && abs([get_property $pin arrival_max_fall]) > 1e6} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] register clock pins have no clock arrival, such as [lrange $unclocked 0 2]"
}
puts "flat: mode $::env(SIGNOFF_MODE), corner $::env(CORNER), every register clocked"
