set ::clock_tree_built 1
set block [ord::get_db_block]

# MEMORY CLOCK PINS
# Each memory gets a copy of the leaf buffer that clocks its nearest register. Hung on the leaf net itself, its two
# 25 fF clock pins made it 120 ps later than the registers, and a copy beside the leaf still 60 to 100 ps, so the
# copy is driven from the net one level above the leaf's.
set memories [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry name mterm registers
  dict lappend memories $name $mterm
  dict set candidates $name $registers
}
dict for {name mterms} $memories {
  set inst [$block findInst $name]
  set x 0
  set y 0
  foreach mterm $mterms {
    lassign [[$inst findITerm $mterm] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $mterms]}]
    set y [expr {$y + $pin_y / [llength $mterms]}]
  }
  set best {}
  foreach register [dict get $candidates $name] {
    lassign [[$block findInst $register] getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $register]
    }
  }
  set leaf [[[[[$block findInst [lindex $best 1]] findITerm CLK] getNet] getFirstOutput] getInst]
  set trunk [[[[[$leaf findITerm A] getNet] getFirstOutput] getInst] findITerm A]
  set trunk [$trunk getNet]
  set master [$leaf getMaster]
  set buffer [odb::dbInst_create $block $master "${name}_clock_buffer"]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $net
  foreach mterm $mterms {
    [$inst findITerm $mterm] connect $net
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts "memory clocks: $name on a copy of [$leaf getName] ([$master getName]) from [$trunk getName]"
}

source [file join [file dirname [info script]] scan_reorder.tcl]

# TIMING REPAIR
# Port budgets count from the built tree's mean arrival, so the constraints are read again before repair.
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
