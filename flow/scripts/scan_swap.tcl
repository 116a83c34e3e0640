set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every plain flop becomes the scan flop of its size and threshold. odb cannot swap masters with different pins,
# so each flop is rebuilt under its own name. The synchronizers' first stages stay plain, and the reset
# synchronizers keep their asynchronous clear, which no scan flop of the library has. Test mode bypasses them.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(S?[LR])$} $master_name -> size threshold]} {
    if {[string match DFF* $master_name]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set name [$inst getName]
  if {[string match *sync/meta* $name]} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$threshold]
  if {$scan_master eq "NULL"} {
    error "scan: no scan flop for $master_name"
  }
  set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

puts "scan: $swapped flops swapped for scan flops, [llength $kept] kept plain"
foreach name [lsort $kept] {
  puts "scan: kept $name"
}
