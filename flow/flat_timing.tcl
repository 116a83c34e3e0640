set started [clock seconds]
if {[catch {source [file join [file dirname [info script]] flat_design.tcl]} message]} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}
set reports $::env(REPORTS)
file mkdir $reports

# PATH REPORTS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/hold.rpt

# WORST ENDPOINTS
# Each path is placed by the levels it starts and ends in, since a path that crosses the slice's edge is
# timed here alone.
proc level {pin} {
  if {[regexp {^(u_slice\d)/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return top
}

set summary [open $reports/summary.txt w]
foreach {side check} {max setup min hold} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
    set start [[[$end path] start_path] pin]
    lappend worst [list [sta::time_sta_ui [$end slack]] [level $start] [level [$end pin]] [get_full_name $start] \
      [get_full_name [$end pin]]]
  }
  puts $summary "$check: 20 worst endpoints"
  puts $summary [format "  %9s  %-8s %-8s  %s" "slack ps" from to "startpoint -> endpoint"]
  foreach path [lrange [lsort -real -index 0 $worst] 0 19] {
    puts $summary [format "  %9.1f  %-8s %-8s  %s -> %s" {*}$path]
  }
  puts $summary ""
}

# WORST SLACK BY LEVEL
# At the data pins of the registers in each level, for comparison with the levels signed off alone.
set slacks {}
foreach pin [all_registers -data_pins] {
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {abs($slack) < 1e6} {
      dict lappend slacks [level $pin],$side $slack
    }
  }
}
puts $summary "worst slack at register data pins (ps)"
puts $summary [format "  %-9s %9s %9s" level setup hold]
foreach group [lsort -unique [lmap key [dict keys $slacks] { lindex [split $key ,] 0 }]] {
  set row {}
  foreach side {max min} {
    if {[dict exists $slacks $group,$side]} {
      lappend row [format %.1f [tcl::mathfunc::min {*}[dict get $slacks $group,$side]]]
    } else {
      lappend row -
    }
  }
  puts $summary [format "  %-9s %9s %9s" $group {*}$row]
}
puts $summary ""

# CLOCK ARRIVAL BY LEVEL
# Mean and spread of the clock's arrival at the registers of each level, macros left out.
puts $summary "clock arrival at the registers (ps)"
puts $summary [format "  %-9s %-9s %7s %7s %7s %7s" clock level count min mean max]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {![string match *_ASAP7_75t_* [get_property [[$pin instance] liberty_cell] name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) < 1e6 && abs($late) < 1e6} {
      dict lappend arrivals [level $pin] [expr {($early + $late) / 2}]
    }
  }
  foreach group [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $group]
    puts $summary [format "  %-9s %-9s %7d %7.1f %7.1f %7.1f" $name $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]]
  }
}
puts $summary ""

# SLACK
set results {}
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  lappend results $check $worst
  puts $summary [format "%s: worst %.1f ps, total negative %.1f ps, %d endpoints failing" $check $worst $total \
    $failing]
}
close $summary

set misses {}
foreach {check worst} $results {
  if {![string is double -strict $worst] || $worst > 1e6} {
    lappend misses "no constrained $check path"
  } elseif {$worst < 0} {
    lappend misses "$check slack [format %.1f $worst] ps"
  }
}
set elapsed [expr {[clock seconds] - $started}]
if {[llength $misses]} {
  puts "FLAT TIMING FAIL $::env(SIGNOFF_MODE) $::env(CORNER): [join $misses {, }] ($elapsed s)"
  exit 1
}
puts "FLAT TIMING PASS $::env(SIGNOFF_MODE) $::env(CORNER) ($elapsed s)"
