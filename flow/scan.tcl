# Scan flops in place of plain ones
# Chains are stitched after placement. Until then every SI is tied low and
# every SE is on the scan_enable net.
source flow/setup.tcl
read_stage 2_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_enable drives nothing"
}

set tie [odb::dbInst_create $block [$db findMaster $::env(TIE_LOW_CELL)] scan_in_tie]
set scan_in [odb::dbNet_create $block scan_in_tie_low]
[$tie findITerm L] connect $scan_in

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]

  # Asynchronous-reset flops exist only in the reset synchronizers.
  if {[string match DFFASR* $master_name]} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} $master_name -> edge drive flavour]} {
    continue
  }
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }

  # Same name, same nets, scan master
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_in
  incr swapped
}

# Every other flop must have been swapped
set unswapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && [$inst getName] ni $kept} {
    lappend unswapped "[$inst getName] ($master_name)"
  }
}
if {[llength $unswapped]} {
  error "[llength $unswapped] flops have no scan twin:\n[join [lrange $unswapped 0 19] \n]"
}

set report [open $flow_dir/reports/2_scan.txt w]
puts $report "scan_flops $swapped"
puts $report "plain_flops [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  kept $name"
}
close $report
utl::report "$swapped flops swapped to scan, [llength $kept] kept plain"

check_supplies
write_stage 2_scan
