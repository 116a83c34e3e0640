read_db $::env(PLACED_ODB)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tv_sensor"} {
    set origin [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $origin 0] + [ord::microns_to_dbu 30.0]}] [lindex $origin 1]
    $inst setPlacementStatus FIRM
  }
}

write_def $::env(MOVED_DEF)
