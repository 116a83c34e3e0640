read_db $::env(TARGET_ODB)
read_lef $::env(SLVT_LEF)
set db [ord::get_db]
set block [ord::get_db_block]

# Two cells in five go to SLVT, over the share of 32%. The spares keep theirs.
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*_ASAP7_75t_)[RL]$} [[$inst getMaster] getName] -> stem] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[incr count] % 5 < 2} {
    $inst swapMaster [$db findMaster ${stem}SL]
  }
}

# An M3 wire straight across the sensor.
set outline [[$block findInst u_sensor] getBBox]
set net [odb::dbNet_create $block crossing_wire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
set y [expr {([$outline yMin] + [$outline yMax]) / 2}]
$encoder addPoint [expr {[$outline xMin] - 2000}] $y
$encoder addPoint [expr {[$outline xMax] + 2000}] $y
$encoder end

# One buffer 3 um west of the sensor, inside its keep-out.
foreach inst [$block getInsts] {
  if {[string match BUFx2_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    $inst setLocation [expr {[$outline xMin] - [ord::microns_to_dbu 3.0]}] [$outline yMin]
    break
  }
}

# The die 10 um wider to the east, 1.86:1.
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [ord::microns_to_dbu 10.0]}] [$die yMax]]

# The spare group in the middle of the gap between the flow-table banks loses its XOR, and another group's NAND
# has an input left open.
set ::env(SPARE_REGION) "145.8 40.0"
source [file join [file dirname [info script]] spares_broken.tcl]

write_db $::env(BROKEN_ODB)
