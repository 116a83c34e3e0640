# The tree builder gives macros a tree of their own, which clocked the memories well ahead of the registers that
# talk to them. Their clock pins leave the clock net here and join the register tree once it is built
# (cts_post.tcl). The flops that share each pin's net without a clock gate are noted as its candidates.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set registers {}
    foreach sink [[$iterm getNet] getITerms] {
      set sink_master [[$sink getInst] getMaster]
      if {[[$sink getMTerm] getName] eq "CLK" && ![string match ICG* [$sink_master getName]]} {
        lappend registers [[$sink getInst] getName]
      }
    }
    if {![llength $registers]} {
      error "memory clocks: no flop shares a clock net with [get_full_name $pin]"
    }
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $registers]
  }
}
foreach entry $::memory_clock_pins {
  lassign $entry name mterm
  [[[ord::get_db_block] findInst $name] findITerm $mterm] disconnect
}
puts "memory clocks: [llength $::memory_clock_pins] pins taken off the clock nets"
