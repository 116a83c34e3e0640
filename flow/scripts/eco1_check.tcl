# Design rules around the ECO's nets in the spliced database, with the router's own checker, as sign-off reads
# them. Every marker that names an ECO net is listed; sign-off's routing check judges them.
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(ECO_OBJECTS)/eco_nets.txt]
set eco_nets [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
set eco_names [lmap name $eco_nets { string map {\\ ""} $name }]

# CHECKED AREA
# The cells on the ECO nets and 5 um around them, which holds their wiring.
set box {}
foreach name $eco_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "ECO CHECK FAIL: $name has no wiring"
    exit 1
  }
  foreach iterm [$net getITerms] {
    set bounds [[$iterm getInst] getBBox]
    set edges [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    if {$box eq {}} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
        [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
}
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set box [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
  [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]

# CHECK
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {int(13.1 * [$block getDbUnitsPerMicron] / 7)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
set report $::env(ECO_OBJECTS)/eco_drc.rpt
drt::check_drc -box $box -output_file $report -marker_name eco

# MARKERS ON THE ECO'S NETS
set found 0
set listing [open $::env(ECO_OBJECTS)/eco_markers.txt w]
set handle [open $report]
set type ""
set sources {}
while {[gets $handle line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    continue
  }
  if {[regexp {srcs: (.*)$} $line -> names]} {
    set sources [lmap source $names { string map {\\ ""} [regsub {^net:} $source ""] }]
    continue
  }
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    if {[llength [lmap source $sources { if {$source in $eco_names} { set source } else { continue } }]]} {
      incr found
      puts $listing "$type on $layer at $x1 $y1 between $sources"
      puts "eco check: $type on $layer at $x1 $y1 between $sources"
    }
  }
}
close $handle
close $listing
puts "eco check: $found markers on the ECO's nets"
