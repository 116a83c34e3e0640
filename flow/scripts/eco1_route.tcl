# Routes only the ECO's nets in the scratch layout, where every other net is special wiring.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_OBJECTS)/eco_held.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# KEEP-OUTS
# Markers of earlier rounds on the ECO's nets (eco1_check.tcl), as obstructions on their layers.
set keepouts 0
if {[file exists $::env(ECO_OBJECTS)/eco_keepouts.txt]} {
  set handle [open $::env(ECO_OBJECTS)/eco_keepouts.txt]
  while {[gets $handle line] >= 0} {
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    incr keepouts
  }
  close $handle
}
puts "eco route: $keepouts keep-outs"
set_thread_count $::env(ECO_ROUTE_THREADS)
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $::env(ECO_OBJECTS)/eco_route_drc.rpt -verbose 1
write_def $::env(ECO_OBJECTS)/eco_routed.def
