source [file join [file dirname [info script]] clock_port.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set spare_dir $::env(OBJECTS_DIR)/spares
file mkdir $spare_dir

# FLOOR FOR THE PLAN
# Rows, macros, hard blockages, fixed cells and the ring registers' places, in database units.
set out [open $spare_dir/floor.txt w]
puts $out "dbu [$block getDbUnitsPerMicron]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out "row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]"
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  }
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    puts $out "fixed [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
  set clock_pin [$inst findITerm CLK]
  if {[regexp {^(SDF|DFF)} [$master getName]] && $clock_pin ne "NULL" && [clock_port $clock_pin] eq "ring_clk"} {
    set box [$inst getBBox]
    puts $out "ring [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
  }
}
puts $out "cells $cells"
close $out

set out [open $spare_dir/widths.txt w]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    puts $out "[$master getName] [$master getWidth]"
  }
}
close $out

# PLAN
puts [exec python3 [file join [file dirname [info script]] .. spares.py] $spare_dir/floor.txt \
  $spare_dir/plan.txt --widths $spare_dir/widths.txt]

# GROUPS
# Every input of a spare gate, and the data input of a spare flop, is tied low through the group's own tie
# cell. A flop's scan input and output join its chain when the chains are stitched, and its scan enable and clock
# are the level's own, ahead of any clock gate.
set scan_enable NULL
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set scan_enable [[$inst findITerm SE] getNet]
    break
  }
}
set clocks [dict create]
foreach clock {core_clk ring_clk} {
  dict set clocks $clock [[$block findBTerm $clock] getNet]
}
set spares {}
set ties {}
set plan [open $spare_dir/plan.txt]
while {[gets $plan line] >= 0} {
  lassign $line group part master_name x y orient clock
  set name [format "spare_%02d_%s" $group $part]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  if {$part eq "tie"} {
    set net [odb::dbNet_create $block [format "spare_%02d_tie_low" $group]]
    [$inst findITerm L] connect $net
    dict set ties $group [list $inst $net]
  } else {
    lappend spares [list $group $part $inst $clock]
  }
}
close $plan

foreach spare $spares {
  lassign $spare group part inst clock
  set tie_net [lindex [dict get $ties $group] 1]
  if {$clock ne "-"} {
    [$inst findITerm D] connect $tie_net
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm CLK] connect [dict get $clocks $clock]
    continue
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      [$inst findITerm [$mterm getName]] connect $tie_net
    }
  }
}

# Supplies first, since global_connect passes over dont_touch cells. The flops stay free of dont_touch, which
# would stop the tree builder and the chains' reorder; their fixed places are enough for the placer.
global_connect
foreach spare $spares {
  lassign $spare group part inst clock
  if {$clock eq "-"} {
    $inst setDoNotTouch 1
  }
}
dict for {group tie} $ties {
  lassign $tie inst net
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
}
puts "spares: [llength $spares] spare cells and [dict size $ties] tie cells placed and fixed"
