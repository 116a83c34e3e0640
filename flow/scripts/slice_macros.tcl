set block [ord::get_db_block]

# REGISTER FILES
# The bitmap table owns two register files, the head/next and credit tables one each. Group them by table, the
# instance two levels above each macro (table, wrapper, macro).
set tables [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set table [join [lrange [split [$inst getName] /] 0 end-2] /]
    dict lappend tables $table [$inst getName]
  }
}
set bitmap_pair {}
set state_pair {}
dict for {table names} $tables {
  if {[llength $names] == 2} {
    set bitmap_pair [lsort $names]
  } else {
    lappend state_pair {*}$names
  }
}
set state_pair [lsort $state_pair]
if {[llength $bitmap_pair] != 2 || [llength $state_pair] != 2} {
  error "slice macros: expected a two-bank bitmap table and two single tables, found [dict keys $tables]"
}

# Two stacked pairs as tall as the core. The bitmaps stand flush with the west edge with their pins turned east,
# and the head/next and credit files face them across a channel that holds the bypass and update logic.
set core [$block getCoreArea]
set master [[$block findInst [lindex $bitmap_pair 0]] getMaster]
set channel [ord::microns_to_dbu 20.0]

set column(bitmap) [$core xMin]
set column(state) [expr {[$core xMin] + [$master getWidth] + $channel}]
set orientation(bitmap) MY
set orientation(state) R0

# Each file is stacked on the one below it, since place_macro moves the origin up onto the pin tracks.
foreach pair {bitmap state} names [list $bitmap_pair $state_pair] {
  set y [$core yMin]
  foreach name $names {
    set location [list [ord::dbu_to_microns $column($pair)] [ord::dbu_to_microns $y]]
    place_macro -macro_name $name -location $location -orientation $orientation($pair)
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set y [[$inst getBBox] yMax]
  }
  if {$y > [$core yMax]} {
    error "slice macros: the $pair pair ends [ord::dbu_to_microns [expr {$y - [$core yMax]}]] um above the core"
  }
}
