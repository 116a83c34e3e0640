if {[catch {source [file join [file dirname [info script]] flat_design.tcl]} message]} {
  puts "ECO PATHS FAIL: $message"
  exit 1
}
set reports $::env(REPORTS)
file mkdir $reports

# NEW NETS
# Every net that the ECO made, read from the rewiring's list; each must carry timed paths.
set handle [open $::env(ECO_NETS)]
set names [lsearch -all -inline -glob [split [read $handle] \n] eco_*]
close $handle
if {![llength $names]} {
  puts "ECO PATHS FAIL: no ECO net listed in $::env(ECO_NETS)"
  exit 1
}

# SLACK THROUGH EACH NET
# Setup must keep SETUP_MIN_PS and hold HOLD_MIN_PS on every path through a new net.
set setup_min $::env(SETUP_MIN_PS)
set hold_min $::env(HOLD_MIN_PS)
set summary [open $reports/eco_paths.txt w]
puts $summary [format "%-24s %10s %10s  %s" net "setup ps" "hold ps" "worst setup endpoint"]
set misses {}
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    lappend misses "$name: not in the netlist"
    continue
  }
  set row [list $name]
  set endpoint -
  foreach side {max min} {
    set paths [find_timing_paths -through $net -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      lappend misses "$name: no $side path"
      lappend row -
      continue
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    lappend row [format %.1f $slack]
    if {$side eq "max"} {
      set endpoint [get_full_name [$path pin]]
      if {$slack < $setup_min} {
        lappend misses "$name: setup [format %.1f $slack] ps, under $setup_min"
      }
      report_checks -through $net -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 >> $reports/setup.rpt
    } else {
      if {$slack < $hold_min} {
        lappend misses "$name: hold [format %.1f $slack] ps, under $hold_min"
      }
      report_checks -through $net -path_delay min -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 >> $reports/hold.rpt
    }
  }
  puts $summary [format "%-24s %10s %10s  %s" {*}$row $endpoint]
}
close $summary
puts [exec cat $reports/eco_paths.txt]
if {[llength $misses]} {
  foreach miss $misses {
    puts "miss: $miss"
  }
  puts "ECO PATHS FAIL $::env(SIGNOFF_MODE) $::env(CORNER): [llength $misses] misses"
  exit 1
}
puts "ECO PATHS PASS $::env(SIGNOFF_MODE) $::env(CORNER): [llength $names] new nets, setup at least $setup_min ps, hold at least $hold_min ps"
