set block [ord::get_db_block]
set sensor {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tv_sensor"} {
    set sensor [$inst getName]
  }
}

# SUPPLY NETS
# The sensor's rail is its own pair of nets, joined to nothing of the digital grid.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern "^${sensor}$" -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern "^${sensor}$" -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDA VSSA}

# STANDARD CELL GRID
# Rails, M5 and M6 straps between the macros, M7 straps over everything, and an M8/M9 mesh under the bumps. M8 and
# M9 carry 0.4 ohm a square and no signals, so their straps are as wide as the rules allow (2 um) and as close
# (1 um), and cover two thirds of each layer. Sign-off feeds each slice's current in at the middle of its M6 pins,
# so M7 straps of each net stand every 2.7 um, which keeps every point of a pin within 1.35 um of one. The M9
# straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 2.7 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array puts cuts 34 nm apart, under the 45 nm the rules ask for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Closer V8 cuts break the rules, and six by six of them at each crossing are plenty.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 6 -max_columns 6

# SLICES
# Each slice brings its grid to M6 pins, which the M7 straps cross.
define_pdn_grid -name slices -macro -cells rsch_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# FLOW-TABLE BANKS
define_pdn_grid -name banks -macro -cells fakeram_256x128 -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}

# SENSOR RAIL
# The rail has its own M9, M8 and M7 straps over the sensor, down to its M6 bars, and its own bumps on the M9
# straps. The grid's halo keeps the digital straps of every layer it uses 6 um away. M6 straps laid on the bars keep
# the digital M6 straps off the sensor. A macro grid makes no pins, so top_supply_pins.tcl turns the M9 straps into
# the rail's pins.
define_pdn_grid -name sensor -macro -cells tv_sensor -voltage_domains CORE -halo {6 6 6 6}
add_pdn_stripe -grid sensor -layer M6 -width 0.544 -spacing 1.76 -pitch 4.608 -offset 1.344 -nets {VDDA VSSA}
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 1.0 -nets {VDDA VSSA}
add_pdn_stripe -grid sensor -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -nets {VDDA VSSA}
add_pdn_stripe -grid sensor -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -nets {VDDA VSSA}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114 -max_rows 6 -max_columns 6
