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

# Two stacked pairs that span the core. The bitmaps stand flush with the west edge with their pins turned east,
# and the head/next and credit files face them across a channel that holds the bypass and update logic.
set core [$block getCoreArea]
set master [[$block findInst [lindex $bitmap_pair 0]] getMaster]
set channel [ord::microns_to_dbu 20.0]

set column(bitmap) [$core xMin]
set column(state) [expr {[$core xMin] + [$master getWidth] + $channel}]
set orientation(bitmap) MY
set orientation(state) R0

# The lower file of each pair stands flush with the south edge and the upper one flush with the north edge. Where
# the core is taller than the pair, the gap lies between them, so that neither leaves a sliver of rows at an
# edge. place_macro moves the origin up onto the pin tracks, so the upper file starts one M4 pitch lower.
set track [ord::microns_to_dbu 0.048]
foreach pair {bitmap state} names [list $bitmap_pair $state_pair] {
  lassign $names lower upper
  set height [[[$block findInst $upper] getMaster] getHeight]
  foreach name [list $lower $upper] y [list [$core yMin] [expr {[$core yMax] - $height - $track}]] {
    set location [list [ord::dbu_to_microns $column($pair)] [ord::dbu_to_microns $y]]
    place_macro -macro_name $name -location $location -orientation $orientation($pair)
    [$block findInst $name] setPlacementStatus FIRM
  }
  set gap [expr {[[[$block findInst $upper] getBBox] yMin] - [[[$block findInst $lower] getBBox] yMax]}]
  if {$gap < 0 || [[[$block findInst $upper] getBBox] yMax] > [$core yMax]} {
    error "slice macros: the $pair pair does not fit the core height"
  }
}
