source $::env(TOP_MACRO_PLACEMENT)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# SENSOR KEEP-OUT
# Standard cells stay 6 um clear of the sensor. A halo on the instance makes the tap step cut the rows that far
# around it, and a placement blockage of the same size keeps global placement out. The sensor's LEF obstructs
# M1 to M5 over the macro itself.
set keepout [ord::microns_to_dbu 6.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tv_sensor"} {
    odb::dbBox_create $inst $keepout $keepout $keepout $keepout
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]
  }
}

# PLAIN CHANNELS
# The channels between the north and south slices carry only the links from the west and east pins to the
# spine, so they get a placement blockage from the die edge to the spine side of each slice column.
set die [$block getDieArea]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsch_slice"} {
    lappend slices $inst
  }
}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach side {west east} {
  set column {}
  foreach inst $slices {
    set box [$inst getBBox]
    set west_of_centre [expr {[$box xMax] <= $centre_x}]
    if {($side eq "west") == $west_of_centre} {
      lappend column $box
    }
  }
  lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $column] lower upper
  if {$side eq "west"} {
    odb::dbBlockage_create $block [$die xMin] [$lower yMax] [$upper xMax] [$upper yMin]
  } else {
    odb::dbBlockage_create $block [$upper xMin] [$lower yMax] [$die xMax] [$upper yMin]
  }
}
