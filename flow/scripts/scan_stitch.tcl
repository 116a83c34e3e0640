set block [ord::get_db_block]
set db [ord::get_db]
set level [$block getName]

# CHAIN PLAN
# The slice shifts three chains on core_clk and one on ring_clk. At the top, slice N takes scan_in[4N+3:4N]
# directly, and the top's own flops follow the slice's scan_out on the chain of their clock.
if {$level eq "rsch_top"} {
  set chains [dict create core_clk {0 1 2 4 5 6 8 9 10 12 13 14} ring_clk {3 7 11 15}]
} else {
  set chains [dict create core_clk {0 1 2} ring_clk {3}]
}

source [file join [file dirname [info script]] clock_port.tcl]

# A buffer at a port's pin, with a new net on its far side.
proc port_buffer {block db bterm name} {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "${name}_buffer"]
  set net [odb::dbNet_create $block "${name}_net"]
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $net]
}

# SCAN FLOPS BY CLOCK
set flops [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan: [$inst getName] is clocked from $clock"
  }
  dict lappend flops $clock $inst
}

# ORDER BY LOCATION
# Bands five rows tall, crossed west to east and back, keep each stitch short.
set band [expr {5 * 270 * [$block getDbUnitsPerMicron] / 1000}]
proc serpentine_key {band inst} {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  return [list $row $x]
}

dict for {clock chain_list} $chains {
  set ordered {}
  foreach inst [dict get $flops $clock] {
    lappend ordered [list {*}[serpentine_key $band $inst] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
  set count [llength $ordered]
  set chain_count [llength $chain_list]

  set start 0
  set position 0
  foreach chain $chain_list {
    incr position
    set end [expr {$position * $count / $chain_count}]
    set segment [lrange $ordered $start [expr {$end - 1}]]
    set start $end

    # CHAIN HEAD
    if {$level eq "rsch_top"} {
      set slice [$block findInst "u_slice[expr {$chain / 4}]"]
      set head_iterm [$slice findITerm "scan_out\[[expr {$chain % 4}]\]"]
      set previous [$head_iterm getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$slice getName]_scan_out_$chain"]
        $head_iterm connect $previous
      }
    } else {
      set bterm [$block findBTerm "scan_in\[$chain\]"]
      lassign [port_buffer $block $db $bterm "scan_in_$chain"] buffer previous
      [$buffer findITerm A] connect [$bterm getNet]
      [$buffer findITerm Y] connect $previous
    }

    foreach entry $segment {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }

    # CHAIN TAIL
    # The RTL ties the scan outputs low, so the tie cell goes.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$bterm getNet]
    $bterm disconnect
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
      set loads [llength [$tied getITerms]]
      set driver [$tied getFirstOutput]
      if {$loads == 1 && $driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $tied
      }
    }
    lassign [port_buffer $block $db $bterm "scan_out_$chain"] buffer tail
    $tail rename "scan_out\[$chain\]"
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $tail
    $bterm connect $tail
    puts "scan: chain $chain on $clock with [llength $segment] flops"
  }
}

# The new buffers and the flow's port buffers join the grid.
global_connect
