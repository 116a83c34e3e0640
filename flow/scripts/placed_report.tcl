source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
# From the clock tree on, port budgets count from the tree's mean arrival.
set ::clock_tree_built [expr {[string index $::env(REPORT_STAGE) 0] >= 4}]
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_summary.rpt
set block [ord::get_db_block]

# CELLS
# Logic cells leave out buffers, taps and the memories.
set logic 0
set buffers 0
set physical 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  } elseif {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    incr physical
  } elseif {[string match BUF* $name]} {
    incr buffers
  } else {
    incr logic
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set cells [expr {$logic + $buffers}]
set out [open $report w]
puts $out "cells $cells (logic $logic, buffers $buffers), physical $physical"
puts $out [format "slvt %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
close $out
tee -file $report -append -quiet {report_design_area}

# TIMING
# Setup is worst at the slow corner and hold at the fast one.
foreach check {report_wns report_tns} {
  tee -file $report -append -quiet [list $check -max]
  tee -file $report -append -quiet [list $check -min]
}
tee -file $report -append -quiet {report_checks -scenes slow -path_delay max -group_path_count 10 -format end}
tee -file $report -append -quiet {
  report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary
}
tee -file $report -append -quiet {report_checks -scenes fast -path_delay min -group_path_count 10 -format end}
tee -file $report -append -quiet {report_checks -scenes slow -path_delay max -fields {fanout cap slew} -digits 1}
tee -file $report -append -quiet {check_setup -verbose}

# CLOCKS
if {$::clock_tree_built} {
  tee -file $report -append -quiet {report_clock_skew -setup -scenes slow}
  tee -file $report -append -quiet {report_clock_skew -hold -scenes fast}
  tee -file $report -append -quiet {report_clock_latency -scenes slow}
}

# PICTURE
# Cells and macros without nets, names or pins. Display controls apply only through save_image when the session
# has no GUI. The viewer leaves out cells of a few pixels, so the picture is drawn REPORT_OVERSAMPLE times larger
# and flow.mk averages it down to about 1000 pixels as an indexed PNG.
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
save_image -resolution [expr {$width / 1000.0 / $::env(REPORT_OVERSAMPLE)}] \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages false} $::env(REPORT_IMAGE)
