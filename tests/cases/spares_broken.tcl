set block [ord::get_db_block]

# The group nearest to SPARE_REGION loses its XOR, and the next group's NAND has an input left open.
lassign $::env(SPARE_REGION) region_x region_y
set best {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_xor2$} [$inst getName] -> group]} {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [ord::microns_to_dbu $region_x]) + abs($y - [ord::microns_to_dbu $region_y])}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $group $inst]
    }
  }
}
lassign $best distance group xor
scan $group %d group
puts "removed [$xor getName]"
$xor setDoNotTouch 0
[$block findNet [format "spare_%02d_tie_low" $group]] setDoNotTouch 0
odb::dbInst_destroy $xor

set other [expr {$group == 0 ? 1 : 0}]
set nand [$block findInst [format "spare_%02d_nand2" $other]]
$nand setDoNotTouch 0
[$block findNet [format "spare_%02d_tie_low" $other]] setDoNotTouch 0
[$nand findITerm A] disconnect
puts "left [$nand getName]/A open"

