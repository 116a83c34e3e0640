set started [clock seconds]
if {[catch {source [file join [file dirname [info script]] flat_design.tcl]} message]} {
  puts "BUDGETS FAIL: $message"
  exit 1
}
set reports $::env(REPORTS)
file mkdir $reports

# SLICE PORT BUDGETS
# The external delays of the slice's SDC in ps, counted from the mean clock arrival at the slice's registers, each
# with a minimum of 0 at the inputs and -50 at the outputs. The resets have none: their paths are bounded from the top's ports in the flat run. The scan
# ports take 40% of the shift clock's period in shift mode (4000 ps), as in the slice's SDC. In function mode scan
# enable is low, no path inside the slice starts or ends at them, and their function-mode figures in the slice's
# SDC assume nothing about the top: they are reported there, marked "none", and not held to a budget.
# The static inputs take 250 ps in function mode and, like the scan ports, 4000 ps in shift mode.
if {$::env(SIGNOFF_MODE) eq "shift"} {
  set scan_core 4000
  set scan_ring 4000
  set static 4000
} else {
  set scan_core none
  set scan_ring none
  set static 250
}
set budgets [list \
  mesh_*          {mesh_*}                                        500 \
  dsp_*           {dsp_*}                                         500 \
  rel_*           {rel_*}                                         500 \
  ring_*          {ring_in_* ring_out_*}                          2000 \
  scan_*\[0:2\]   {{scan_in\[[0-2]\]} {scan_out\[[0-2]\]}}        $scan_core \
  scan_*\[3\]     {{scan_in\[3\]} {scan_out\[3\]}}                $scan_ring \
  static          {slice_id* scan_en test_mode}                   $static \
]
# Every output holds its value 50 ps past the mean arrival, as the slice's SDC promises with its -min output delay.
set output_hold 50
set unbudgeted {core_clk ring_clk core_rst_n ring_rst_n}
set orientations {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180}

# Uncertainty stands on both sides of the boundary alike, so it is left out of the comparison.
set_clock_uncertainty 0 [all_clocks]
sta::find_timing 1
sta::find_requireds

# MEAN CLOCK ARRIVAL
# Over the slice's own registers, the memories left out as the slice's SDC leaves them. The SDC counts its
# delays from a register near the mean, at its late arrival for max checks and its early arrival for min checks,
# so both means are kept.
set means {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -clock_pins] {
    if {![regexp {^(u_slice\d)/} [get_full_name $pin] -> slice]
        || ![string match *_ASAP7_75t_* [get_property [[$pin instance] liberty_cell] name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) < 1e6 && abs($late) < 1e6} {
      dict lappend means $slice,$name,min $early
      dict lappend means $slice,$name,max $late
    }
  }
}
set mean {}
dict for {key values} $means {
  dict set mean $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Worst time per launching clock at a leaf pin, from every path that reaches it: the arrival after the launching
# edge, or for an output the time left from the capturing edge (max) or the launching edge (min) to the required
# time. In seconds.
proc times_by_clock {pin side kind} {
  set found {}
  set vertex [lindex [$pin vertices] end]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> name mark] || [string match "*(clock*" [$path tag]]} {
        continue
      }
      set clock [sta::find_clock $name]
      if {$clock eq "NULL"} {
        continue
      }
      set edge [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]
      if {$kind eq "arrival"} {
        set time [expr {[$path arrival] - $edge}]
      } else {
        set required [$path required]
        if {abs($required) > 1e-3} {
          continue
        }
        set time [expr {$edge + ($side eq "max" ? [$clock period] : 0) - $required}]
      }
      if {[dict exists $found $name]} {
        set time [tcl::mathfunc::$side $time [dict get $found $name]]
      }
      dict set found $name $time
    }
    $paths finish
  }
  return $found
}

# BOUNDARY
set rows {}
set problems {}
foreach slice $slices {
  set pins [[get_cells $slice] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set port [$pin port_name]
    if {$port in $unbudgeted} {
      continue
    }
    set group ""
    foreach {label patterns budget} $budgets {
      foreach pattern $patterns {
        if {$group eq "" && [string match $pattern $port]} {
          set group $label
        }
      }
    }
    if {$group eq ""} {
      lappend problems "$slice/$port has no budget"
      continue
    }
    set direction [get_property $pin direction]
    set term [$pin term]
    if {$term eq "NULL" || [$term net] eq "NULL"} {
      dict lappend rows $slice $group $direction - unused $port
      continue
    }

    # Inputs are read at the slice's first cells and outputs at its port buffer, so the slice's own short wire
    # from the pin counts against the top.
    set loads {}
    set drivers {}
    set leaves [[$term net] pin_iterator]
    while {[$leaves has_next]} {
      set leaf [$leaves next]
      if {[$leaf is_leaf] && [$leaf is_load]} {
        lappend loads $leaf
      }
      if {[$leaf is_leaf] && [$leaf is_driver]} {
        lappend drivers $leaf
      }
    }
    $leaves finish
    if {$direction eq "input"} {
      set measured $loads
      set kind arrival
    } else {
      set measured $drivers
      set kind required
      if {[llength $loads]} {
        lappend problems "$slice/$port also feeds the slice's own logic, so its required time is not the top's alone"
        continue
      }
    }
    if {![llength $measured]} {
      dict lappend rows $slice $group $direction - unused $port
      continue
    }
    if {[sta::pin_sim_logic_value [lindex $measured 0]] in {0 1}} {
      dict lappend rows $slice $group $direction - constant $port
      continue
    }

    foreach side {max min} {
      set worst {}
      foreach leaf $measured {
        dict for {clock time} [times_by_clock $leaf $side $kind] {
          if {![dict exists $mean $slice,$clock,$side]} {
            lappend problems "$slice has no registers on $clock, which reaches $port"
            continue
          }
          set offset [dict get $mean $slice,$clock,$side]
          set used [expr {[sta::time_sta_ui $time] + ($kind eq "arrival" ? -$offset : $offset)}]
          if {$worst eq "" || ($side eq "max" ? $used > $worst : $used < $worst)} {
            set worst $used
          }
        }
      }
      if {$worst eq ""} {
        dict lappend rows $slice $group $direction $side untimed $port
      } else {
        dict lappend rows $slice $group $direction $side $worst $port
      }
    }
  }
  $pins finish
}

# TABLES
set table [open $reports/budgets.txt w]
set excess {}
foreach slice $slices {
  set arrivals [lmap clock [lsort -unique [lmap key [dict keys $mean $slice,*] { lindex [split $key ,] 1 }]] {
    format "%s %.1f to %.1f ps" $clock [dict get $mean $slice,$clock,min] [dict get $mean $slice,$clock,max]
  }]
  puts $table "$slice ([dict get $orientations $slice]), mean clock arrival at its registers, early to late:\
    [join $arrivals {, }]"
  puts $table [format "  %-12s %-9s %-5s %5s %9s %9s %9s  %s" "pin group" direction check pins "used ps" \
    "budget ps" "margin ps" "worst pin"]
  set groups {}
  foreach {group direction side value port} [dict get $rows $slice] {
    dict lappend groups [list $group $direction $side] [list $value $port]
  }
  foreach {label patterns budget} $budgets {
    foreach direction {input output} {
      foreach side {max min -} {
        set key [list $label $direction $side]
        if {![dict exists $groups $key]} {
          continue
        }
        set entries [dict get $groups $key]
        set timed [lsearch -all -inline -regexp $entries {^-?[0-9]}]
        if {$side eq "-" || ![llength $timed]} {
          set kinds [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
          puts $table [format "  %-12s %-9s %-5s %5d %9s" $label $direction $side [llength $entries] [join $kinds /]]
          continue
        }
        set ordered [lsort -real -index 0 -[expr {$side eq "max" ? "decreasing" : "increasing"}] $timed]
        lassign [lindex $ordered 0] used port
        if {$budget eq "none"} {
          puts $table [format "  %-12s %-9s %-5s %5d %9.1f %9s %9s  %s" $label $direction $side [llength $timed] \
            $used none - $port]
          continue
        }
        if {$side eq "max"} {
          set limit $budget
        } elseif {$direction eq "output"} {
          set limit [expr {-$output_hold}]
        } else {
          set limit 0
        }
        set margin [expr {$side eq "max" ? $limit - $used : $used - $limit}]
        set untimed [expr {[llength $entries] - [llength $timed]}]
        puts $table [format "  %-12s %-9s %-5s %5d %9.1f %9.1f %9.1f  %s%s" $label $direction $side [llength $timed] \
          $used $limit $margin $port [expr {$untimed ? " ($untimed untimed)" : ""}]]
        if {$margin < 0} {
          lappend excess [format "%s %s %s %s (%.1f ps)" $slice $label $direction $side $margin]
        }
      }
    }
  }
  puts $table ""
}
set problems [lsort -unique $problems]
foreach problem $problems {
  puts $table "not measured: $problem"
}
close $table
set table [open $reports/budgets.txt]
puts [read $table]
close $table
foreach group $excess {
  puts "over budget: $group"
}

set elapsed [expr {[clock seconds] - $started}]
if {[llength $excess] || [llength $problems]} {
  puts "BUDGETS FAIL $::env(SIGNOFF_MODE) $::env(CORNER): [llength $excess] groups over budget,\
    [llength $problems] pins not measured ($elapsed s)"
  exit 1
}
puts "BUDGETS PASS $::env(SIGNOFF_MODE) $::env(CORNER) ($elapsed s)"
