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
