# SETUP AND HOLD ECO BY THRESHOLD SWAP (PRE_FINAL_REPORT_TCL)
# The routed database gets its own extraction, and each regular-threshold cell on a path that misses setup by
# less than VT_SWAP_TARGET ps at any corner is swapped for its low-threshold twin. The twins share footprint and pin
# shapes, so the routing stands and only the layout's threshold layers change. A round that leaves hold worse than
# before and below zero is undone. A target that is not reached is reported, and the layout goes on to sign-off,
# which judges it. The spares keep their cells.
#
# The extraction runs in a process of its own, so that the final report's extraction that follows this hook starts
# from a database without parasitics.

set vt_target [expr {[info exists ::env(VT_SWAP_TARGET)] ? $::env(VT_SWAP_TARGET) : 3.0}]
set vt_hold_target [expr {[info exists ::env(VT_SWAP_HOLD_TARGET)] ? $::env(VT_SWAP_HOLD_TARGET) : 3.0}]
set vt_spef $::env(OBJECTS_DIR)/vt_swap.spef
set vt_script $::env(OBJECTS_DIR)/vt_swap_extract.tcl
set vt_out [open $vt_script w]
puts $vt_out "read_db $::env(RESULTS_DIR)/6_1_fill.odb"
puts $vt_out "define_process_corner -ext_model_index 0 X"
puts $vt_out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $vt_out "write_spef $vt_spef"
close $vt_out
exec $::env(OPENROAD_EXE) -no_splash -no_init -threads $::env(NUM_CORES) -exit $vt_script \
  >& $::env(LOG_DIR)/6_vt_swap_extract.log

set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner $vt_spef }

proc ::vt_swap_report {label} {
  # The command answers in seconds.
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "vt_swap %s: worst setup %.2f ps, worst hold %.2f ps" $label $setup $hold]
  return [list $setup $hold]
}

set block [ord::get_db_block]
set db [ord::get_db]
lassign [::vt_swap_report start] vt_setup vt_hold
set vt_swapped {}
for {set round 1} {$round <= 10 && $vt_setup < $vt_target} {incr round} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $vt_target -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_hierarchical]} { continue }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [string match spare_* [$inst getName]]} { continue }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} { continue }
      if {[$db findMaster ${base}_ASAP7_75t_L] eq "NULL"} { continue }
      if {[lsearch -exact $names [$inst getName]] < 0} { lappend names [$inst getName] }
    }
  }
  if {[llength $names] == 0} {
    puts "vt_swap round $round: no regular-threshold cell left on the failing paths"
    break
  }
  foreach name $names {
    set inst [$block findInst $name]
    regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_L]
  }
  lassign [::vt_swap_report "round $round ([llength $names] cells)"] setup hold
  if {$hold < 0 && $hold < $vt_hold} {
    puts "vt_swap round $round: hold fell from $vt_hold to $hold ps, round undone"
    foreach name $names {
      set inst [$block findInst $name]
      regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base
      $inst swapMaster [$db findMaster ${base}_ASAP7_75t_R]
    }
    break
  }
  lappend vt_swapped {*}$names
  set vt_setup $setup
  set vt_hold $hold
}
puts "vt_swap: [llength $vt_swapped] cells swapped to low threshold: $vt_swapped"

# HOLD
# Detailed routing can leave a path a little short of hold, with no repair after it. Low-threshold cells on paths
# that miss hold by less than VT_SWAP_HOLD_TARGET ps, and keep 20 ps of setup slack through them, take their
# regular-threshold twins. A round that costs setup below the target is undone. The paths' pins are listed before any slack is read,
# since reading one retimes the design and the listed paths go stale (a crash in OpenSTA otherwise).
set vt_slowed {}
for {set round 1} {$round <= 5 && $vt_hold < $vt_hold_target} {incr round} {
  set drivers {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $vt_hold_target -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
        dict set drivers [get_full_name $pin] 1
      }
    }
  }
  set names {}
  foreach driver [dict keys $drivers] {
    # An output port ends a path as an output too, and is no cell's pin.
    set pin [get_pins -quiet $driver]
    if {$pin eq ""} { continue }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack < 20} { continue }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [string match spare_* [$inst getName]] || [lsearch -exact $vt_swapped [$inst getName]] >= 0} {
      continue
    }
    if {![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} { continue }
    if {[$db findMaster ${base}_ASAP7_75t_R] eq "NULL"} { continue }
    if {[lsearch -exact $names [$inst getName]] < 0} { lappend names [$inst getName] }
  }
  if {[llength $names] == 0} {
    puts "vt_swap hold round $round: no low-threshold cell with setup slack left on the failing paths"
    break
  }
  foreach name $names {
    set inst [$block findInst $name]
    regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_R]
  }
  lassign [::vt_swap_report "hold round $round ([llength $names] cells)"] setup hold
  if {$setup < $vt_target && $setup < $vt_setup} {
    puts "vt_swap hold round $round: setup fell from $vt_setup to $setup ps, round undone"
    foreach name $names {
      set inst [$block findInst $name]
      regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base
      $inst swapMaster [$db findMaster ${base}_ASAP7_75t_L]
    }
    break
  }
  lappend vt_slowed {*}$names
  set vt_setup $setup
  set vt_hold $hold
}
puts "vt_swap: [llength $vt_slowed] cells swapped to regular threshold for hold: $vt_slowed"
lassign [::vt_swap_report end] vt_setup vt_hold
if {$vt_setup < $vt_target} {
  puts [format "vt_swap: MISSED, worst setup %.2f ps stays below the target of %.2f ps" $vt_setup $vt_target]
}
if {$vt_hold < $vt_hold_target} {
  puts [format "vt_swap: MISSED, worst hold %.2f ps stays below the target of %.2f ps" $vt_hold $vt_hold_target]
}
