# Run from the repository root: openroad -exit -no_init views/check_views.tcl
set views [file dirname [file normalize [info script]]]
set platform $env(FLOW_HOME)/platforms/asap7
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc same_set {what expected got} {
  if {[lsort $expected] ne [lsort $got]} {
    fail "$what: pins [lsort $got], expected [lsort $expected]"
  }
}

# REFERENCE PINS FROM THE MODEL
set model_pins {}
set model_inputs {}
foreach {match direction range name} [regexp -all -inline {(input|output)\s+logic\s+(\[\d+:\d+\]\s+)?(\w+)} [read_text $views/tv_sensor.sv]] {
  if {[regexp {\[(\d+):(\d+)\]} $range -> msb lsb]} {
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      lappend model_pins "$name\[$bit\]"
    }
  } else {
    lappend model_pins $name
  }
  if {$direction eq "input"} {
    lappend model_inputs $name
  }
}
set inputs {START SEL RST_N}
set outputs {DONE}
foreach pin $model_pins {
  if {[string match {VALUE*} $pin]} {
    lappend outputs $pin
  }
}
same_set "tv_sensor.sv" [concat CLK $inputs $outputs] $model_pins

# ABSTRACT
read_lef $platform/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $views/tv_sensor.lef} message]} {
  fail "tv_sensor.lef: $message"
}
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster tv_sensor]
if {$master eq "NULL"} {
  fail "tv_sensor.lef: no macro tv_sensor"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
if {[$master getType] ne "BLOCK" || $width != 30000 || $height != 24000} {
  fail "tv_sensor.lef: class [$master getType], size $width x $height dbu, expected BLOCK 30000 x 24000"
}

# Track offsets and pitches are the ones the flow creates.
set tracks [read_text $platform/openRoad/make_tracks.tcl]
foreach layer {M5 M6} {
  regexp "make_tracks $layer -x_offset (\\S+) -x_pitch (\\S+) -y_offset (\\S+) -y_pitch (\\S+)" $tracks -> x_offset($layer) x_pitch($layer) y_offset($layer) y_pitch($layer)
}
proc on_track {center offset pitch} {
  set offset [expr {round($offset * 1000)}]
  set pitch [expr {round($pitch * 1000)}]
  return [expr {($center - $offset) % $pitch == 0}]
}

# Widths allowed on M6 by the WIDTHTABLE rule of the technology LEF.
set m6_widths {32 160 288 416 544}
set m5_width [[$tech findLayer M5] getWidth]

set lef_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend lef_pins $name
  set type [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set x_center [expr {([$box xMin] + [$box xMax]) / 2}]
      set y_center [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$type eq "SIGNAL"} {
        if {$layer ne "M5" || [$box yMax] != $height || [$box getDX] != $m5_width
            || ![on_track $x_center $x_offset(M5) $x_pitch(M5)]} {
          fail "tv_sensor.lef: $name is not an M5 pin on a track at the north edge"
        }
      } else {
        if {$layer ne "M6" || [lsearch $m6_widths [$box getDY]] < 0
            || ![on_track $y_center $y_offset(M6) $y_pitch(M6)]
            || [$box xMin] < 0 || [$box xMax] > $width || [$box yMin] < 0 || [$box yMax] > $height} {
          fail "tv_sensor.lef: $name has a shape that is not an M6 stripe on a track inside the macro"
        }
      }
    }
  }
  set expected_type SIGNAL
  if {[dict exists {VDDA POWER VSSA GROUND} $name]} {
    set expected_type [dict get {VDDA POWER VSSA GROUND} $name]
  }
  if {$type ne $expected_type} {
    fail "tv_sensor.lef: $name has use $type, expected $expected_type"
  }
}
same_set "tv_sensor.lef" [concat $model_pins VDDA VSSA] $lef_pins

set covered {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5} {
  if {[lsearch $covered $layer] < 0} {
    fail "tv_sensor.lef: no obstruction over the whole macro on $layer"
  }
}

# LIBERTY
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
  set file tv_sensor_$corner.lib
  if {[catch {read_liberty -corner $corner $views/$file} message]} {
    fail "$file: $message"
    continue
  }
  set text [read_text $views/$file]
  if {![regexp {library\s*\(\s*tv_sensor_(\w+)\s*\)} $text -> library_corner] || $library_corner ne $corner} {
    fail "$file: library is not named tv_sensor_$corner"
  }
  if {![regexp {time_unit\s*:\s*"1ns"} $text] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text]} {
    fail "$file: units are not ns and pF"
  }
  if {![regexp {voltage_map\s*\(\s*VDDA\s*,\s*0\.7\s*\)} $text] || ![regexp {voltage_map\s*\(\s*VSSA\s*,\s*0\s*\)} $text]
      || ![regexp {pg_pin\s*\(\s*VDDA\s*\)\s*\{[^\}]*primary_power} $text]
      || ![regexp {pg_pin\s*\(\s*VSSA\s*\)\s*\{[^\}]*primary_ground} $text]} {
    fail "$file: VDDA and VSSA are not 0.7 V power and ground pins"
  }
  if {[regexp -all {related_power_pin\s*:\s*VDDA} $text] != 6 || [regexp -all {related_ground_pin\s*:\s*VSSA} $text] != 6} {
    fail "$file: a signal pin lacks its related VDDA or VSSA"
  }

  set liberty_pins {}
  foreach pin [get_lib_pins tv_sensor_$corner/tv_sensor/*] {
    if {![$pin is_bus]} {
      lappend liberty_pins [get_name $pin]
      set expected [expr {[lsearch [concat CLK $inputs] [get_name $pin]] >= 0 ? "input" : "output"}]
      if {[get_property $pin direction] ne $expected} {
        fail "$file: [get_name $pin] is [get_property $pin direction], expected $expected"
      }
    }
  }
  same_set $file $model_pins $liberty_pins
  if {![get_property [get_lib_pins tv_sensor_$corner/tv_sensor/CLK] is_clock]} {
    fail "$file: CLK is not a clock pin"
  }

  set arcs {}
  foreach arc_set [lindex [get_timing_edges -of_objects [get_lib_cells tv_sensor_$corner/tv_sensor]] 0] {
    if {[[$arc_set from] name] eq "CLK"} {
      lappend arcs "[[$arc_set to] name]/[$arc_set role]"
    }
  }
  set expected_arcs {}
  foreach pin $inputs {
    lappend expected_arcs "$pin/setup" "$pin/hold"
  }
  foreach pin $outputs {
    lappend expected_arcs "$pin/Reg Clk to Q"
  }
  if {[lsort $arcs] ne [lsort $expected_arcs]} {
    fail "$file: arcs from CLK are [lsort $arcs]"
  }
}

# INTERFACE TIMING
# A wrapper netlist times every pin against an ideal 5 ns clock with zero external delay.
set netlist_channel [file tempfile netlist_path check_views.v]
puts $netlist_channel "module sensor_wrapper (input clock, input start, input select, input reset, output done, output \[11:0\] value);"
puts $netlist_channel "  tv_sensor u_sensor (.CLK(clock), .START(start), .SEL(select), .RST_N(reset), .DONE(done), .VALUE(value));"
puts $netlist_channel "endmodule"
close $netlist_channel
read_verilog $netlist_path
file delete $netlist_path
link_design sensor_wrapper
create_clock -name clock -period 5.0 [get_ports clock]
set_input_delay 0 -clock clock [get_ports {start select reset}]
set_output_delay 0 -clock clock [get_ports {done value[*]}]

# Rise and fall are timed apart, so each table entry is checked.
proc slack {corner delay option port} {
  set slacks {}
  foreach edge {rise fall} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $delay -${edge}_$option [get_ports $port]] 0]
    if {$path eq ""} {
      lappend slacks none
    } else {
      lappend slacks [format %.3f [get_property $path slack]]
    }
  }
  return $slacks
}

foreach corner $corners {
  foreach port {start select reset} {
    set setup [slack $corner max from $port]
    set hold [slack $corner min from $port]
    if {$setup ne "4.500 4.500" || $hold ne "-0.100 -0.100"} {
      fail "tv_sensor_$corner.lib: $port slack $setup setup, $hold hold (rise, fall); expected 4.500 and -0.100 (0.5 ns setup, 0.1 ns hold)"
    }
  }
  foreach port {done value[0] value[1] value[2] value[3] value[4] value[5] value[6] value[7] value[8] value[9] value[10] value[11]} {
    set late [slack $corner max to $port]
    set early [slack $corner min to $port]
    if {$late ne "3.500 3.500" || $early ne "1.500 1.500"} {
      fail "tv_sensor_$corner.lib: $port slack $late late, $early early (rise, fall); expected 3.500 and 1.500 (1.5 ns clock to output)"
    }
  }
}

# YOSYS
foreach corner $corners {
  if {[catch {exec yosys -q -p "read_liberty -lib $views/tv_sensor_$corner.lib" 2>@1} message]} {
    fail "tv_sensor_$corner.lib: yosys: $message"
  }
}

# LVS NETLIST
set text [read_text $views/tv_sensor.cdl]
set text [regsub -all {\n\+} $text " "]
if {![regexp -line {^\.SUBCKT\s+tv_sensor\s+(.*)$} $text -> cdl_pins]} {
  fail "tv_sensor.cdl: no subcircuit tv_sensor"
} else {
  same_set "tv_sensor.cdl" [concat $model_pins VDDA VSSA] $cdl_pins
}
if {![regexp -line {^\.ENDS} $text]} {
  fail "tv_sensor.cdl: subcircuit not closed"
}
foreach line [split $text "\n"] {
  if {[regexp {^\s*[A-Za-z]} $line]} {
    fail "tv_sensor.cdl: device line '$line' in a black box"
  }
}

if {[llength $failures] > 0} {
  puts "check_views: [llength $failures] failures"
  exit 1
}
puts "check_views: all views agree"
