read_db $::env(DATABASE)
set block [ord::get_db_block]

# NAMES
# The tree builder escapes the slashes of the names it derives, while every other name keeps them plain. Extracted
# views carry the plain form, so the estimate does the same and one flat timing script reads both.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# NETLIST
# Taps, fill and decaps have no Liberty and no signal pin, so they stay out of the timing netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap term [$master getMTerms] { expr {[$term getSigType] ni {POWER GROUND}} }]
    if {[lsearch $signals 1] < 0} {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells $physical $::env(NETLIST)

# PARASITICS
foreach library $::env(LIBERTY) {
  read_liberty $library
}
source $::env(PROJECT_DIR)/flow/scripts/set_rc.tcl
estimate_parasitics -$::env(ESTIMATE) -spef_file $::env(SPEF)
