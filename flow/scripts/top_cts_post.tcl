set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]

# MEMORY CLOCK PINS
# Each bank gets a copy of the leaf buffer that clocks its nearest register, driven from the net one level above
# that leaf, as in the slice.
foreach entry $::memory_clock_pins {
  lassign $entry name mterm registers
  set inst [$block findInst $name]
  lassign [[$inst findITerm $mterm] getAvgXY] found x y
  set best {}
  foreach register $registers {
    lassign [[$block findInst $register] getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $register]
    }
  }
  set leaf [[[[[$block findInst [lindex $best 1]] findITerm CLK] getNet] getFirstOutput] getInst]
  set trunk [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
  set trunk_net [[$trunk findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "${name}_clock_buffer"]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $net
  [$inst findITerm $mterm] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "memory clocks: $name on a copy of [$leaf getName] from [$trunk_net getName]"
}

# GATED SUBTREES
# Under each clock gate, an ICGx1 (RVT), the builder grew a tree of its own with two levels of BUFx12, so gated
# registers came about 100 ps after the gate's own leaf at the slow corner. The egress's gated registers take the
# slices' outputs, which a slice holds only 50 ps past its mean arrival, and came up to 88 ps after that mean
# (top-final-2). Where a gate's subtree has a middle level, that level goes and the gate drives the leaf buffers
# itself from the middle buffer's place. Every gate then becomes an LVT gate sized for its load, like the tree's
# buffers.
set collapsed 0
set gate_masters [dict create small [$db findMaster ICGx3_ASAP7_75t_L] large [$db findMaster ICGx5_ASAP7_75t_L]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set middles {}
  set leaves {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set middle [$iterm getInst]
    set loads {}
    if {[string match BUF* [[$middle getMaster] getName]]} {
      foreach load [[[$middle findITerm Y] getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
          set loads {}
          break
        }
        lappend loads $load
      }
    }
    if {![llength $loads]} {
      set middles {}
      break
    }
    lappend middles $middle
    lappend leaves {*}$loads
  }
  if {[llength $middles] && [llength $leaves] <= 16} {
    if {[llength $middles] == 1} {
      $inst setLocation {*}[[lindex $middles 0] getLocation]
    }
    foreach middle $middles {
      set below [[$middle findITerm Y] getNet]
      odb::dbInst_destroy $middle
      odb::dbNet_destroy $below
    }
    foreach leaf $leaves {
      $leaf connect $gated
    }
    incr collapsed
  }
  set fanout 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      incr fanout
    }
  }
  $inst swapMaster [dict get $gate_masters [expr {$fanout <= 4 ? "small" : "large"}]]
}
puts "gated subtrees: $collapsed middle levels removed"

# LEAF SPREAD
# Some gated registers sit on both sides of a flow-table bank, or spread over 100 um of the spine (the ingress's
# admit buffer), and the slices' ring_clk pins share one leaf across the spine. Such leaf nets run long on M2 and
# M3 with slow edges. A leaf is cut into groups, first by bank side and then into halves along its longer side
# until each group spans at most 30 um, and every group but the first gets a copy of the leaf buffer on the same
# input net. Each buffer stands at its own group's centre, and so does any other leaf buffer more than 10 um from
# its registers' centre (the builder left some 20 to 50 um away).
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [$inst getBBox]
  }
}

proc leaf_groups {iterms banks} {
  foreach bank $banks {
    set west {}
    set east {}
    set straddles 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      if {$x < ([$bank xMin] + [$bank xMax]) / 2} {
        lappend west $iterm
      } else {
        lappend east $iterm
      }
      if {$y >= [$bank yMin] && $y <= [$bank yMax] && $x > [$bank xMax]} {
        set straddles [expr {$straddles | 1}]
      }
      if {$y >= [$bank yMin] && $y <= [$bank yMax] && $x < [$bank xMin]} {
        set straddles [expr {$straddles | 2}]
      }
    }
    if {[llength $west] && [llength $east] && ($straddles & 1) && ($straddles & 2)} {
      return [concat [leaf_groups $west $banks] [leaf_groups $east $banks]]
    }
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] < 2 || max($width, $height) <= 30000} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set ordered [lsort -integer -index 1 [lmap iterm $iterms { list $iterm [lindex [$iterm getAvgXY] $axis] }]]
  set half [expr {[llength $ordered] / 2}]
  set first [lmap entry [lrange $ordered 0 [expr {$half - 1}]] { lindex $entry 0 }]
  set second [lmap entry [lrange $ordered $half end] { lindex $entry 0 }]
  return [concat [leaf_groups $first {}] [leaf_groups $second {}]]
}

set split 0
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend loads $iterm
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  if {!$leaf || [llength $loads] < 2} {
    continue
  }
  set groups [leaf_groups $loads $banks]
  set buffer [$driver getInst]
  if {[llength $groups] < 2} {
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    lassign [$buffer getLocation] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) > 10000} {
      $buffer setLocation $centre_x $centre_y
      incr moved_leaves
    }
    continue
  }
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set inst $buffer
    } else {
      set inst [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_part$index"]
      set part [odb::dbNet_create $block "[$net getName]_part$index"]
      $part setSigType CLOCK
      [$inst findITerm A] connect [[$buffer findITerm A] getNet]
      [$inst findITerm Y] connect $part
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $part
      }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
    incr index
  }
  puts "leaf spread: [$net getName] cut into [llength $groups] groups"
  incr split
}
puts "leaf spread: $split leaf nets cut, $moved_leaves leaf buffers moved to their registers"

# CONSTRAINTS WITH THE TREE
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

# UNGATED REGISTER TREE
# The builder keeps the clock gates on a macro tree of their own and meets their subtrees with a chain of delay
# buffers ahead of the ungated registers' tree. It overshoots: the ungated registers, which hold most of the port
# paths, came 20 to 60 ps after the mean of all registers. Buffers of that chain go, the last one first, while the
# ungated registers stay more than 15 ps late.
proc gated_sink {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc ungated_lateness {corner} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set sum 0.0
  set count 0
  dict for {pin corners} $pins {
    if {![gated_sink [sta::sta_to_db_pin $pin]]} {
      set sum [expr {$sum + [dict get $corners $corner]}]
      incr count
    }
  }
  return [expr {$sum / $count - [dict get $means $corner]}]
}

set register_root [lindex [get_cells -quiet clkbuf_regs_*_core_clk] 0]
if {$register_root eq ""} {
  error "ungated tree: no root buffer of the register tree"
}
set register_root [sta::sta_to_db_inst $register_root]
while {1} {
  set lateness [ungated_lateness slow]
  set input [$register_root findITerm A]
  set driver [[$input getNet] getFirstOutput]
  puts [format "ungated tree: ungated registers %+.1f ps from the mean" [expr {$lateness * 1e12}]]
  if {$lateness < 15e-12 || $driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
    break
  }
  set chain_buffer [$driver getInst]
  set upstream [[$chain_buffer findITerm A] getNet]
  set downstream [$input getNet]
  puts "ungated tree: [$chain_buffer getName] removed"
  odb::dbInst_destroy $chain_buffer
  $input connect $upstream
  odb::dbNet_destroy $downstream
  estimate_parasitics -placement
}

# SLICE CORE CLOCK PINS
# The slice's view gives the latency from its core_clk pin to its registers as min and max clock tree paths. Each
# pin gets a branch of two buffers, one at the source net and one at the pin, and the branch's arrival plus the
# slice's own latency must meet the mean of the top's registers at both corners. A north slice lies about 130 um
# from the clock port, so its branch from the port itself is later than that target. The top's own trees then
# move behind a trunk of buffers at the port, and the south slices' branches move to a later net of the tree.
proc slice_latency {corner} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *rsch_slice* [file tail $file]]} {
      set handle [open $file]
      set text [read $handle]
      close $handle
      set pin [string range $text [string first {pin("core_clk")} $text] end]
      set times {}
      foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $pin -> time]} {
          error "slice clocks: no $kind in [file tail $file]"
        }
        lappend times $time
      }
      return [expr {([lindex $times 0] + [lindex $times 1]) / 2 * 1e-12}]
    }
  }
  error "slice clocks: no slice view among the $corner libraries"
}

# Arrival of the clock's rising edge at a pin, {corner seconds}, midway between early and late. Arrivals exist only
# once a search has run.
proc clock_arrival {pin} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals core_clk]} {
    return {}
  }
  return [dict get $arrivals core_clk]
}

# The clock port behind a net through buffers only, or nothing where a clock gate or other cell comes first.
proc ungated_from_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# Lateness of each slice's registers against the top's registers, {slice {corner seconds}}.
proc slice_lateness {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set lateness {}
  foreach entry $::slice_clock_pins {
    lassign $entry slice mterm
    set arrivals [clock_arrival [get_pins $slice/$mterm]]
    foreach corner {slow fast} {
      dict set lateness $slice $corner \
        [expr {[dict get $arrivals $corner] + [slice_latency $corner] - [dict get $means $corner]}]
    }
  }
  return $lateness
}

proc report_lateness {lateness} {
  dict for {slice corners} $lateness {
    puts [format "slice clocks: %s registers %+.1f ps (slow), %+.1f ps (fast) from the top's mean" $slice \
      [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
  }
}

set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
set port [$block findBTerm core_clk]
set port_net [$port getNet]
lassign [$port getFirstPinLocation] found port_x port_y
set sources {}
foreach entry $::slice_clock_pins {
  lassign $entry name mterm
  set inst [$block findInst $name]
  lassign [[$inst findITerm $mterm] getAvgXY] found x y
  set previous $port_net
  foreach part {source pin} place [list [list $port_x $port_y] [list $x $y]] {
    set buffer [odb::dbInst_create $block $buffer_master "${name}_core_clock_${part}_buffer"]
    set branch [odb::dbNet_create $block "${name}_core_clock_$part"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $branch
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    set previous $branch
    if {$part eq "source"} {
      dict set sources $name $buffer
    }
  }
  [$inst findITerm $mterm] connect $previous
}
estimate_parasitics -placement
set lateness [slice_lateness]
report_lateness $lateness

# TOP TRUNK
# A trunk buffer adds about 29 ps at the slow corner and 17 ps at the fast one. The trunk makes up the latest
# slice's lateness on the average of both.
set latest 0.0
dict for {slice corners} $lateness {
  set latest [expr {max($latest, ([dict get $corners slow] + [dict get $corners fast]) / 2)}]
}
set trunk_length [expr {int(round($latest / 23e-12))}]
if {$trunk_length > 0} {
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {![string match *_core_clock_source_buffer [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  set previous $port_net
  for {set index 0} {$index < $trunk_length} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master "core_clk_trunk_buffer_$index"]
    set trunk [odb::dbNet_create $block "core_clk_trunk_$index"]
    $trunk setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $trunk
    $buffer setLocation $port_x $port_y
    $buffer setPlacementStatus PLACED
    set previous $trunk
  }
  foreach iterm $loads {
    $iterm connect $previous
  }
  puts "slice clocks: trunk of $trunk_length buffers ahead of the top's trees"
  estimate_parasitics -placement
  set lateness [slice_lateness]
  report_lateness $lateness
}

# SOURCES OF THE EARLY BRANCHES
# A branch that comes early on the average of both corners moves to the net of the ungated tree whose arrival makes
# up the difference best. The slice's own latency scales less between the corners than the top's tree, which
# leaves about 35 ps between the corners' figures.
set candidates {}
foreach cell [get_cells -quiet {clkbuf_* delaybuf_* core_clk_trunk_buffer_*}] {
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  set driver [sta::sta_to_db_pin $pin]
  set net [$driver getNet]
  if {$net eq "NULL" || ![ungated_from_port $net]} {
    continue
  }
  set arrivals [clock_arrival $pin]
  if {[llength $arrivals]} {
    lappend candidates [list $net $arrivals [[$driver getInst] getLocation]]
  }
}
set first_source [dict get $sources [lindex [dict keys $sources] 0]]
set port_arrival [clock_arrival [get_pins [$first_source getName]/A]]
set moved 0
dict for {slice corners} $lateness {
  if {[dict get $corners slow] + [dict get $corners fast] > -20e-12} {
    continue
  }
  set best {}
  foreach candidate $candidates {
    lassign $candidate net arrivals location
    set cost 0.0
    foreach corner {slow fast} {
      set error [expr {[dict get $corners $corner] + [dict get $arrivals $corner] - [dict get $port_arrival $corner]}]
      set cost [expr {$cost + $error * $error}]
    }
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $net $location]
    }
  }
  lassign $best cost net location
  set source [dict get $sources $slice]
  [$source findITerm A] connect $net
  $source setLocation {*}$location
  puts "slice clocks: $slice from [$net getName]"
  incr moved
}
if {$moved} {
  estimate_parasitics -placement
  report_lateness [slice_lateness]
}

# PORT REGISTERS
# Registers on port paths must lie within 30 ps of the mean arrival at every corner. The east end of the ungated tree
# came about 30 ps late, so each leaf buffer that clocks a port register more than 20 ps late moves up one level.
proc port_registers {} {
  set inputs [get_ports {evt_valid evt_data* cmp_valid cmp_data* dsp_credit rel_ready ring_in_* scan_in*}]
  set outputs [get_ports {evt_ready cmp_credit dsp_valid dsp_data* rel_valid rel_data* ring_out_* scan_out*}]
  set registers {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell ne ""} {
      lappend registers {*}[get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
      lappend registers {*}[get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock == 1"]
    }
  }
  return [lsort -unique $registers]
}

lassign [::clock_arrival::measure core_clk] name pins means
set late_leaves {}
foreach register [port_registers] {
  if {![dict exists $pins $register]} {
    continue
  }
  set offset 0.0
  foreach corner {slow fast} {
    set offset [expr {max($offset, [dict get $pins $register $corner] - [dict get $means $corner])}]
  }
  set driver [[[sta::sta_to_db_pin $register] getNet] getFirstOutput]
  if {$offset > 20e-12 && $driver ne "NULL" && [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    dict set late_leaves [[$driver getInst] getName] 1
  }
}
foreach name [dict keys $late_leaves] {
  set leaf [$block findInst $name]
  set parent [[[$leaf findITerm A] getNet] getFirstOutput]
  if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
    continue
  }
  [$leaf findITerm A] connect [[[$parent getInst] findITerm A] getNet]
  puts "port registers: $name moved up to [[[[$parent getInst] findITerm A] getNet] getName]"
}
estimate_parasitics -placement

# SLICE-FACING REGISTERS
# The slices hold their outputs 50 ps past their own mean arrival, so the registers that take them must be clocked
# no later than that, less their hold time, the uncertainty and about 40 ps of derate on either tree at the slow
# corner. Most are gated (the egress's dispatch and release buffers), and even without a middle level a gated
# subtree hangs a gate and a buffer below a leaf of the register tree. While such a register comes after its
# slice's mean at the slow corner, the clock gate above it, or its leaf buffer where it has none, moves one level up
# the tree, three times at most. A gate hung straight on an upper net made it a leaf net, which global routing
# keeps off the clock layers (up to 102 ps of clock slew at TT), so a moved gate gets a buffer of its own beside it,
# and later moves lift that buffer.
proc clock_source_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set lift [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$lift ne "NULL" && [string match clkbuf_lift_* [[$lift getInst] getName]]} {
        return [list [$lift getInst] A]
      }
      return [list $inst CLK]
    }
    if {$depth == 0 && [string match clkbuf_leaf_* [$inst getName]]} {
      return [list $inst A]
    }
    if {![string match BUF* $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Registers on port paths must stay within 62.5 ps of the mean too (top-final-5 lifted the gate of the ingress's
# event buffer, whose registers take the evt_data ports, and put them 71 ps early). A gate or leaf with such a
# register anywhere below it stays where it is; hold repair against the slice's budget views covers those paths.
set port_register_names {}
foreach pin [port_registers] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set port_register_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
}
proc holds_port_register {inst names} {
  set nets [list [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set below [$iterm getInst]
      set master [[$below getMaster] getName]
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$below findITerm GCLK] getNet]
      } elseif {[string match BUF* $master]} {
        lappend nets [[$below findITerm Y] getNet]
      } elseif {[dict exists $names [$below getName]/[[$iterm getMTerm] getName]]} {
        return 1
      }
    }
  }
  return 0
}

set lifted 0
set kept {}
for {set pass 0} {$pass < 3} {incr pass} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set slice_means {}
  foreach entry $::slice_clock_pins {
    set slice [lindex $entry 0]
    dict set slice_means $slice [expr {[dict get [clock_arrival [get_pins $slice/core_clk]] slow] + [slice_latency slow]}]
  }
  set raised {}
  foreach path [find_timing_paths -from [get_pins u_slice*/core_clk] -path_delay min -group_path_count 10000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_property $path endpoint]
    set slice [lindex [split [get_full_name [get_property $path startpoint]] /] 0]
    set cell [get_cells -quiet -of_objects $endpoint]
    if {$cell eq "" || ![dict exists $slice_means $slice]} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
    if {[llength $clock_pin] != 1 || ![dict exists $pins $clock_pin]} {
      continue
    }
    set late [expr {[dict get $pins $clock_pin slow] - [dict get $slice_means $slice]}]
    if {$late > 0} {
      set source [clock_source_above [sta::sta_to_db_pin $clock_pin]]
      if {[llength $source]} {
        set source_inst [lindex $source 0]
        if {[holds_port_register $source_inst $port_register_names]} {
          dict set kept [$source_inst getName] 1
        } else {
          dict set raised [$source_inst getName] [lindex $source 1]
        }
      }
    }
  }
  if {![dict size $raised]} {
    break
  }
  dict for {name mterm} $raised {
    set inst [$block findInst $name]
    set driver [[[$inst findITerm $mterm] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set lift [odb::dbInst_create $block $buffer_master "clkbuf_lift_$lifted"]
      set branch [odb::dbNet_create $block "clknet_lift_$lifted"]
      $branch setSigType CLOCK
      [$lift findITerm A] connect $upper
      [$lift findITerm Y] connect $branch
      [$inst findITerm CLK] connect $branch
      $lift setLocation {*}[$inst getLocation]
      $lift setPlacementStatus PLACED
      incr lifted
    } else {
      [$inst findITerm $mterm] connect $upper
    }
  }
  puts "slice-facing registers: pass $pass moved [dict size $raised] clock gates and leaves up one level"
  estimate_parasitics -placement
}
puts "slice-facing registers: $lifted clock gates with a buffer of their own"
puts "slice-facing registers: [dict size $kept] gates or leaves kept in place above port registers: [dict keys $kept]"

# The chains are stitched again by leaf clock net, as in the slice, so that few scan paths cross between leaves.
source [file join [file dirname [info script]] scan_reorder.tcl]

# TIMING REPAIR
# Port budgets count from the built tree's mean arrival, so the constraints are read again before repair. Most hold
# repair falls on the scan paths, each flop's QN straight into the next flop's SI, and with BUFx2 alone it took 7,728
# buffers. The delay cells, which the platform bars with all its xp cells, give more delay for less area.
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement -max_displacement {110 40}
check_placement -verbose
