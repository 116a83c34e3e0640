read_db $::env(PLACED_ODB)

# Cut chain 1 after its hundredth flop: the next flop's scan input is left open.
set block [ord::get_db_block]
set net [[$block findBTerm scan_in\[1\]] getNet]
for {set count 0} {$count < 100} {incr count} {
  set flop {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    }
  }
  if {$flop eq {}} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
        set net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    continue
  }
  set net [[$flop findITerm QN] getNet]
}
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    puts "cut before [[$iterm getInst] getName]"
    $iterm disconnect
  }
}

write_def $::env(CUT_DEF)
