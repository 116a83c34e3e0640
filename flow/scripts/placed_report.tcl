source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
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

# PICTURE
# Display controls apply only through save_image when the session has no GUI. Cells are too small to draw on the
# top at this scale, so the placement density map shows where they lie.
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
save_image -resolution [expr {$width / 1000.0}] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option [list "Heat Maps/Placement Density" true] $::env(REPORT_IMAGE)
