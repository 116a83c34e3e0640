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
set channels {}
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
    set channel [list [$die xMin] [$lower yMax] [$upper xMax] [$upper yMin]]
  } else {
    set channel [list [$upper xMin] [$lower yMax] [$die xMax] [$upper yMin]]
  }
  odb::dbBlockage_create $block {*}$channel
  lappend channels $channel
}

# The rows in the channels go too, or the tap step fills them with taps and end caps that the blockage then leaves
# outside any legal row. Each row that crosses a channel keeps the part on the spine side.
foreach channel $channels {
  lassign $channel channel_left channel_bottom channel_right channel_top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $channel_bottom || [$box yMax] > $channel_top} {
      continue
    }
    if {[$box xMax] <= $channel_left || [$box xMin] >= $channel_right} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set left [$box xMin]
    set right [$box xMax]
    odb::dbRow_destroy $row
    if {$channel_left > $left} {
      set sites [expr {($channel_left - $left) / $site_width}]
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $sites $site_width
    }
    if {$channel_right < $right} {
      set start [expr {$left + (($channel_right - $left + $site_width - 1) / $site_width) * $site_width}]
      set sites [expr {($right - $start) / $site_width}]
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $sites $site_width
    }
  }
}
