# Holds a database's supplies: with CHECK=grid every supply net passes check_power_grid over its macros and taps
# (cells before legalization are left out); with CHECK=pins every cell's supply pins are on a supply net.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures 0

# GRID
if {$::env(CHECK) eq "grid"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
      puts "supply [$net getName]: $message"
      incr failures
    }
  }
}

# PINS
if {$::env(CHECK) eq "pins"} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr failures
      }
    }
  }
}

if {$::env(CHECK) ni {grid pins}} {
  puts "CHECK must be grid or pins"
  exit 1
}
if {$failures > 0} {
  puts "supply check failed: $failures"
  exit 1
}
puts "supply check passed ($::env(CHECK))"
