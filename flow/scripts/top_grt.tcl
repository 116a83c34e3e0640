# The stage reads the constraints as the tree stage wrote them. They are read again from the source, so that port
# budgets count from this layout's mean clock arrival and later edits to the file take effect.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)

# The west and east channels hold no rows, so a port net crosses about 104 um of wire before its first cell. On M2
# such a run reaches the 0.32 ns slew limit at SS behind the port's budgeted driver (top-final-6: 0.3263 ns on the
# evt_data[21] net). M2 is therefore closed to routing over each channel and 1 um into the slices on either side,
# where the slice's abstract leaves a strip of M2 free along its edge. The edge pins stand on M4 and M6, so the port
# nets cross on those layers. The blockage is a routing rule only: the stream-out writes no blockages.
set block [ord::get_db_block]
set m2 [[ord::get_db_tech] findLayer M2]
set margin [expr {[$block getDbUnitsPerMicron] * 1}]
proc slice_box {name} { return [[[ord::get_db_block] findInst $name] getBBox] }
set die [$block getDieArea]
odb::dbObstruction_create $block $m2 [$die xMin] [expr {[[slice_box u_slice2] yMax] - $margin}] \
  [[slice_box u_slice0] xMax] [expr {[[slice_box u_slice0] yMin] + $margin}]
odb::dbObstruction_create $block $m2 [[slice_box u_slice1] xMin] [expr {[[slice_box u_slice3] yMax] - $margin}] \
  [$die xMax] [expr {[[slice_box u_slice1] yMin] + $margin}]
