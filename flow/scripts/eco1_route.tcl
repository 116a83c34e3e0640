# Routes only the ECO's nets in the scratch layout, where every other net's wiring is obstructions.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_OBJECTS)/eco_held.def
set_thread_count $::env(ECO_ROUTE_THREADS)
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $::env(ECO_OBJECTS)/eco_route_drc.rpt -verbose 1
write_def $::env(ECO_OBJECTS)/eco_routed.def
