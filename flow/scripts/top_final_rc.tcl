# The platform gives M8 and M9 no resistance. These are the extraction rules' figures for the supply mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# THRESHOLD SWAPS
# Detailed routing leaves a few hold paths just short and a few pins just over the 320 ps slew limit at SS, and no
# repair runs after it. Low- and regular-threshold twins share footprint and pins, so the routing stands and only
# the layout's threshold layers change. The routed database gets its own extraction, in a process of its own so
# that the final report's extraction that follows starts from a database without parasitics.
set swap_spef $::env(OBJECTS_DIR)/threshold_swap.spef
set swap_script $::env(OBJECTS_DIR)/threshold_swap_extract.tcl
set handle [open $swap_script w]
puts $handle "read_db $::env(RESULTS_DIR)/6_1_fill.odb"
puts $handle "define_process_corner -ext_model_index 0 X"
puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $handle "write_spef $swap_spef"
close $handle
exec $::env(OPENROAD_EXE) -no_splash -no_init -threads $::env(NUM_CORES) -exit $swap_script \
  >& $::env(LOG_DIR)/6_threshold_swap_extract.log
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $swap_spef
}

set block [ord::get_db_block]
set db [ord::get_db]
# The worst slack is read from the paths themselves. After a clock gate swapped there and back, the cached worst
# slack read -1535.93 ps while every path report gave +141.3 ps.
proc worst_slack {side} {
  set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path_end slack]
}
proc swap_report {label} {
  puts [format "threshold swap %s: worst setup %.2f ps, worst hold %.2f ps" $label [worst_slack max] \
    [worst_slack min]]
}
swap_report start

# PORT REGISTERS
# Sign-off holds every register on a port path within 62.5 ps of its clock's mean arrival at each corner. The tree
# step lifts the clock gates of registers that take a slice's output, and on top-final-5 two of the ingress's event
# buffer registers, which are on port paths too, came 71 ps before the mean at SS. The constraints are read again
# with the tree built, so that arrivals and port budgets count from the routed layout's mean, as at sign-off. For a
# port register more than 50 ps before the mean at either corner, the low-threshold cells of its gated branch (the
# leaf buffer, the gate and a lift buffer above it) take their regular-threshold twins. Ungated registers share
# their leaf with others and are only listed. A later clock costs the branch's registers hold: on
# release-1.2-run-1, router 3's dispatch entry 2 from u_slice3 fell 9 ps short of hold in this view and 5.1 ps short
# of the slice's output budget. A branch whose registers end with less hold than before, and under 0 ps, keeps its
# cells, since 50 ps leaves 12.5 ps to the limit.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)

proc port_registers {} {
  set inputs [get_ports {evt_valid evt_data* cmp_valid cmp_data* dsp_credit rel_ready ring_in_* scan_in*}]
  set outputs [get_ports {evt_ready cmp_credit dsp_valid dsp_data* rel_valid rel_data* ring_out_* scan_out*}]
  set registers {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell ne ""} {
      lappend registers {*}[get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
      lappend registers {*}[get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock == 1"]
    }
  }
  return [lsort -unique $registers]
}

# Port registers more than limit seconds before their clock's mean at the worse corner, {name seconds}.
proc early_port_registers {registers limit} {
  set early {}
  foreach clock {core_clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach register $registers {
      set pin_name [get_full_name $register]
      if {![dict exists $pins $register]} {
        continue
      }
      set lead 0.0
      foreach corner {slow fast} {
        set lead [expr {max($lead, [dict get $means $corner] - [dict get $pins $register $corner])}]
      }
      if {$lead > $limit} {
        dict set early $pin_name $lead
      }
    }
  }
  return $early
}

# Registers below a clock gate, through its buffers.
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst eq $gate} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set below [[$inst findITerm Y] getNet]
        if {$below ne "NULL"} {
          lappend nets $below
        }
      } else {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# Worst hold slack over the data and scan inputs of the registers, in ps.
proc registers_hold {registers} {
  set worst 1e9
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "CLK"} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[$mterm getName]"]
      if {$pin eq ""} {
        error "port registers: no timing pin for [$inst getName]/[$mterm getName]"
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "" && abs($slack) < 1e6} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

set port_pins [port_registers]
set early [early_port_registers $port_pins 50e-12]
set port_swapped {}
dict for {name lead} $early {
  set line [format "threshold swap: port register %s %.1f ps before the mean" $name [expr {$lead * 1e12}]]
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set branch {}
  set gated 0
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend branch $inst
      set gated 1
      set gate $inst
      set above [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$above ne "NULL" && [string match clkbuf_lift_* [[$above getInst] getName]]} {
        lappend branch [$above getInst]
      }
      break
    }
    if {![string match BUF* $master]} {
      break
    }
    lappend branch $inst
    set iterm [$inst findITerm A]
  }
  if {!$gated} {
    puts "$line: ungated, left as it is"
    continue
  }
  set registers [gated_registers $gate]
  set before [registers_hold $registers]
  set swapped {}
  foreach inst $branch {
    if {[regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base] && \
        [lsearch -exact $port_swapped [$inst getName]] < 0} {
      $inst swapMaster [$db findMaster ${base}_ASAP7_75t_R]
      lappend swapped $inst
    }
  }
  set after [registers_hold $registers]
  if {$after < 0 && $after < $before} {
    foreach inst $swapped {
      regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base
      $inst swapMaster [$db findMaster ${base}_ASAP7_75t_L]
    }
    puts [format "%s: kept, hold of its %d registers would fall from %.1f to %.1f ps" $line [llength $registers] \
      $before $after]
    continue
  }
  lappend port_swapped {*}[lmap inst $swapped {$inst getName}]
  puts [format "%s: %d clock cells of its branch, hold of its %d registers %.1f to %.1f ps" $line [llength $branch] \
    [llength $registers] $before $after]
}
puts "threshold swap: [llength $port_swapped] clock cells to regular threshold for port registers: $port_swapped"
dict for {name lead} [early_port_registers $port_pins 40e-12] {
  puts [format "threshold swap: port register %s now %.1f ps before the mean" $name [expr {$lead * 1e12}]]
}
swap_report "port registers"

# SETUP
# A regular-threshold cell on a path under 3 ps of setup takes its low-threshold twin where its output keeps 10 ps
# of hold. The tree can clock a slice-facing register well before the register that launches into it (top-final-7:
# router 3's slice data registers, 69 ps), and detailed routing leaves no repair to make up for it. The paths' pins
# are listed before any slack is read, as in the hold rounds below, which leave alone any cell under 20 ps of setup.
set setup_swapped {}
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max 3 -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
        dict set drivers [get_full_name $pin] 1
      }
    }
  }
  set names {}
  foreach name [dict keys $drivers] {
    # An output port ends a path as an output too, and is no cell's pin.
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack < 10} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base] && \
        [$db findMaster ${base}_ASAP7_75t_L] ne "NULL" && ![string match spare_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    break
  }
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_L]
    lappend setup_swapped $name
  }
  swap_report "setup round $round"
}
puts "threshold swap: [llength $setup_swapped] cells to low threshold for setup: $setup_swapped"
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
  puts [format "threshold swap: setup %.2f ps from %s to %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# HOLD
# Low-threshold drivers on paths under 3 ps of hold take their regular-threshold twins where they keep 20 ps of
# setup. The paths' pins are listed before any slack is read, since reading one retimes the design and the
# listed paths go stale. The spare flops keep their cells.
set hold_swapped {}
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
      -slack_max 3 -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
        dict set drivers [get_full_name $pin] 1
      }
    }
  }
  set names {}
  foreach name [dict keys $drivers] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack < 20} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base] && \
        [$db findMaster ${base}_ASAP7_75t_R] ne "NULL" && ![string match spare_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    break
  }
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_R]
    lappend hold_swapped $name
  }
  swap_report "hold round $round"
}
puts "threshold swap: [llength $hold_swapped] cells to regular threshold for hold: $hold_swapped"

# A path still short of hold after that starts at a register whose data path has no low-threshold cell left. Its
# leaf clock buffer takes the regular-threshold twin, which clocks the leaf's registers a few ps later. A round
# that leaves setup under 3 ps is undone.
# Each path short of hold is listed with what the step made of it.
set leaves {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  set start [get_property $path_end startpoint]
  set line [format "threshold swap: hold %.2f ps from %s to %s" [get_property $path_end slack] \
    [get_full_name $start] [get_full_name [get_property $path_end endpoint]]]
  if {[get_property $start is_port]} {
    puts "$line: starts at a port, no leaf"
    continue
  }
  set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock == 1"]
  if {[llength $clock_pin] == 1} {
    dict set leaves [get_full_name $clock_pin] 1
    puts "$line: leaf of [get_full_name $clock_pin]"
  } else {
    puts "$line: [llength $clock_pin] clock pins on the start's cell, no leaf"
  }
}
set leaf_swapped {}
foreach name [dict keys $leaves] {
  set driver [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    puts "threshold swap: $name has no driver"
    continue
  }
  set inst [$driver getInst]
  if {[regexp {^(BUF.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base] && \
      [lsearch -exact $leaf_swapped [$inst getName]] < 0} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_R]
    lappend leaf_swapped [$inst getName]
  } else {
    puts "threshold swap: $name is driven by [$inst getName] ([[$inst getMaster] getName]), not swapped"
  }
}
if {[llength $leaf_swapped] && [worst_slack max] < 3} {
  foreach name $leaf_swapped {
    set inst [$block findInst $name]
    regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_L]
  }
  puts "threshold swap: leaf buffers undone, setup fell under 3 ps"
  set leaf_swapped {}
}
puts "threshold swap: [llength $leaf_swapped] leaf clock buffers to regular threshold: $leaf_swapped"
swap_report "leaf round"

# SLEW
# The regular-threshold driver of any net with a pin over 300 ps takes its low-threshold twin.
set slew_swapped {}
foreach driver [get_pins -hierarchical -quiet -filter "direction == output"] {
  set cell [get_cells -of_objects $driver]
  if {![regexp {^(.*)_ASAP7_75t_R$} [get_property $cell ref_name] -> base] || \
      [$db findMaster ${base}_ASAP7_75t_L] eq "NULL"} {
    continue
  }
  # An output with no net (a clock tree's dummy load, for one) comes back as NULL, which get_pins would warn of.
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > 300} {
    set inst [sta::sta_to_db_inst $cell]
    lappend slew_swapped [list [$inst getName] $base $worst]
  }
}
foreach entry $slew_swapped {
  lassign $entry name base worst
  [$block findInst $name] swapMaster [$db findMaster ${base}_ASAP7_75t_L]
  puts [format "threshold swap: %s to low threshold for slew (%.1f ps)" $name $worst]
}
swap_report end
