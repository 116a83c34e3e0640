# MEMORY CLOCK PINS
# The flow-table banks leave the clock net as the slice's memories do, and join the register tree afterwards.
source [file join [file dirname [info script]] cts_memory_clocks.tcl]

# SLICE CORE CLOCK PINS
# The tree builder put the slices' core_clk pins on one macro tree with the 122 clock gates and padded the register
# tree to 550 ps to meet them, with the ungated registers 100 ps apart. The pins leave the net here, and
# top_cts_post.tcl hangs each one where its arrival plus the slice's own register latency meets the top's registers.
# The ring clock has no gates, so its slice pins stay for the builder to balance.
set ::slice_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "rsch_slice"} {
    continue
  }
  set iterm [$inst findITerm core_clk]
  lappend ::slice_clock_pins [list [$inst getName] core_clk [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "slice clocks: [llength $::slice_clock_pins] core_clk pins taken off the clock net"
