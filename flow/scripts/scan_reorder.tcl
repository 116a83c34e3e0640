set block [ord::get_db_block]
set level [$block getName]

# CHAIN ORDER BY CLOCK LEAF
# Stitched by location, neighbouring flops of a chain often hang on different leaves of the tree, and their
# skew took 3,400 hold buffers on the scan inputs of the slice. Each chain is therefore stitched again once the
# tree is built: flops of one leaf net stay together, and the leaves follow each other by location. The chains
# keep their flops, so they stay balanced.
if {$level eq "rsch_top"} {
  set chain_list {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
} else {
  set chain_list {0 1 2 3}
}

# Scan inputs reached from a net through buffers, and the buffers passed.
proc chain_successors {net} {
  set found {}
  set passed {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend passed $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $found $passed]
}

# Serpentine order of items {x y payload} in bands of the given height.
proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set scale [$block getDbUnitsPerMicron]
set dropped 0
set chain_buffers [dict create]
foreach chain $chain_list {
  if {$level eq "rsch_top"} {
    set head [[[$block findInst "u_slice[expr {$chain / 4}]"] findITerm "scan_out\[[expr {$chain % 4}]\]"] getNet]
  } else {
    set head [[[$block findInst "scan_in_${chain}_buffer"] findITerm Y] getNet]
  }
  set tail [[$block findInst "scan_out_${chain}_buffer"] findITerm A]
  set tail_net [$tail getNet]

  # Present order, from the head to the tail's buffer
  set flops {}
  set net $head
  while {1} {
    lassign [chain_successors $net] found passed
    if {[llength $found] == 0} {
      set reached [expr {$net eq $tail_net}]
      foreach buffer $passed {
        if {[[$buffer findITerm Y] getNet] eq $tail_net} {
          set reached 1
        }
      }
      if {$reached} {
        break
      }
    }
    if {[llength $found] != 1} {
      error "scan: chain $chain has [llength $found] successors on [$net getName]"
    }
    foreach buffer $passed {
      dict set chain_buffers [$buffer getName] 1
    }
    set flop [[lindex $found 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }

  # Leaf groups, each in serpentine order, the groups by their centres
  set groups [dict create]
  foreach flop $flops {
    [$flop findITerm SI] disconnect
    lassign [$flop getLocation] x y
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list [expr {double($x) / $scale}] [expr {double($y) / $scale}] $flop]
  }
  $tail disconnect
  set centres {}
  dict for {leaf members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set count [llength $members]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf]
  }

  set previous $head
  foreach centre [serpentine $centres 10.0] {
    foreach member [serpentine [dict get $groups [lindex $centre 2]] 1.35] {
      set flop [lindex $member 2]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
  }
  $tail connect $previous
  puts "scan: chain $chain restitched, [llength $flops] flops on [dict size $groups] clock leaves"
}

# Buffers that fed only scan inputs are left without loads. Only those passed on the chains go, since the
# spare buffers have no loads either.
set removed 1
while {$removed} {
  set removed 0
  foreach name [dict keys $chain_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
      odb::dbInst_destroy $inst
      dict unset chain_buffers $name
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      incr dropped
    }
  }
}
puts "scan: $dropped buffers without loads removed"
