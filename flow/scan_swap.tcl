# Scan flops: every DFFHQN becomes its SDFH twin with the same name and nets

# OpenROAD's scan_replace crashes on this platform, and swapMaster needs equal pin lists, so each flop is rebuilt
set swap_block [ord::get_db_block]
set swap_db [ord::get_db]
set scan_enable_term [$swap_block findBTerm $scan_enable_port]
if {$scan_enable_term eq "NULL" || [$scan_enable_term getNet] eq "NULL"} {
  flow_fail "port $scan_enable_port is missing or drives nothing"
}
set scan_enable_net [$scan_enable_term getNet]
set swapped 0
foreach inst [$swap_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(.+)$} $master_name -> flop vt]} {
    continue
  }
  if {![dict exists $scan_swap $flop]} {
    flow_fail "flop $master_name of [$inst getName] has no scan twin in the settings"
  }
  set scan_master [$swap_db findMaster [dict get $scan_swap $flop]_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    flow_fail "scan twin of $master_name is not in the libraries"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $swap_block $scan_master $name]
  foreach {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_fail "scan twin of $name has no pin $pin"
    }
    $iterm connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

set plain_flops 0
foreach inst [$swap_block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    puts stderr "unswapped flop [$inst getName] ([[$inst getMaster] getName])"
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  flow_fail "$plain_flops flops have no scan twin"
}
puts "Scan: $swapped flops swapped for scan flops"
