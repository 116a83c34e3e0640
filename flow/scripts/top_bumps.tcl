read_db $::env(BUMPS_STAGE)
set block [ord::get_db_block]

# BUMP GRID
# Bumps stand on a 40 um grid centred on the die, seven columns by four rows, VDD and VSS in a checkerboard. The
# site over the sensor carries its own rail instead, two smaller bumps side by side on its M9 straps. Each bump
# feeds the mesh at points on its own net's M9 straps under the pad.
set pitch 40.0
set columns 7
set rows 4
set pad 16.0
set sensor_pad 10.0
set sensor_pad_offset 8.0 ;# from the site to each sensor bump's centre

set die [$block getDieArea]
set centre_x [expr {([ord::dbu_to_microns [$die xMin]] + [ord::dbu_to_microns [$die xMax]]) / 2}]
set centre_y [expr {([ord::dbu_to_microns [$die yMin]] + [ord::dbu_to_microns [$die yMax]]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tv_sensor"} {
    set sensor_box [$inst getBBox]
  }
}

# Points on a net's M9 wires inside a square pad: the middle of each wire's overlap, at four heights.
proc pad_points {block net_name x y size} {
  set half [expr {$size / 2}]
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set left [expr {max([ord::dbu_to_microns [$wire xMin]], $x - $half)}]
      set right [expr {min([ord::dbu_to_microns [$wire xMax]], $x + $half)}]
      set bottom [expr {max([ord::dbu_to_microns [$wire yMin]], $y - $half)}]
      set top [expr {min([ord::dbu_to_microns [$wire yMax]], $y + $half)}]
      if {$right - $left < 1.0 || $top - $bottom < 1.0} {
        continue
      }
      set middle [expr {($left + $right) / 2}]
      foreach fraction {0.125 0.375 0.625 0.875} {
        lappend points [format {["M9", %.3f, %.3f]} $middle [expr {$bottom + $fraction * ($top - $bottom)}]]
      }
    }
  }
  if {![llength $points]} {
    error "bumps: no $net_name strap under the pad at ($x, $y)"
  }
  return $points
}

set sources [dict create VDD {} VSS {} VDDA {} VSSA {}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$centre_x + ($column - ($columns - 1) / 2.0) * $pitch}]
    set y [expr {$centre_y + ($row - ($rows - 1) / 2.0) * $pitch}]
    set over_sensor [expr {[ord::microns_to_dbu $x] > [$sensor_box xMin] && [ord::microns_to_dbu $x] < [$sensor_box xMax]
      && [ord::microns_to_dbu $y] > [$sensor_box yMin] && [ord::microns_to_dbu $y] < [$sensor_box yMax]}]
    if {$over_sensor} {
      dict lappend sources VDDA [pad_points $block VDDA [expr {$x - $sensor_pad_offset}] $y $sensor_pad]
      dict lappend sources VSSA [pad_points $block VSSA [expr {$x + $sensor_pad_offset}] $y $sensor_pad]
    } else {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      dict lappend sources $net [pad_points $block $net $x $y $pad]
    }
  }
}

# TOML TABLE
# One line for each bump.
set out [open $::env(BUMPS_FILE) w]
puts $out "# Written by flow/scripts/top_bumps.tcl from [file tail $::env(BUMPS_STAGE)], a line for each bump"
dict for {net bumps} $sources {
  puts $out "sources.$net = \["
  foreach points $bumps {
    puts $out "  [join $points {, }],"
  }
  puts $out "\]"
}
close $out
puts "bumps: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS bumps"
