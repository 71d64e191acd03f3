#!/usr/bin/env tclsh
# Scan shift check: every chain traced in the netlist, then a pattern shifted through all of them

# The simulator command, up to its list of sources, comes from the environment (SCAN_SIM)

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir netlist.tcl]

proc fail {message} {
  puts stderr "scan: FAIL: $message"
  exit 1
}

if {[llength $argv] != 4} {
  puts stderr "usage: scan_check.tcl NETLIST CELLS_F MACRO_MODEL WORK_DIR"
  exit 2
}
lassign [lmap path $argv {file normalize $path}] netlist_path cells_list macro_model work_dir
set top pftau
set in_port scan_in
set out_port scan_out
set timeout_s [expr {[info exists env(DFT_TIMEOUT)] ? $env(DFT_TIMEOUT) : 60}]

if {![info exists env(SCAN_SIM)] || [string trim $env(SCAN_SIM)] eq ""} {
  fail "SCAN_SIM names no simulator command"
}
foreach path [list $netlist_path $cells_list $macro_model] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

# Models and netlist
set handle [open $cells_list r]
set cell_models [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
if {[llength $cell_models] == 0} {
  fail "$cells_list lists no cell model"
}
if {[catch {netlist::read_models [concat $cell_models [list $macro_model]]} message]} {
  fail $message
}
if {[catch {netlist::load $netlist_path $top} message]} {
  fail $message
}
netlist::index
if {[llength $netlist::problems] > 0} {
  foreach problem $netlist::problems {
    puts stderr "scan: FAIL: $problem"
  }
  fail "$netlist_path cannot be traced"
}
foreach port [list $in_port $out_port] {
  if {![info exists netlist::port_width($port)]} {
    fail "$top has no port $port"
  }
}
set chains $netlist::port_width($in_port)
if {$netlist::port_width($out_port) != $chains} {
  fail "$in_port has $chains bits and $out_port $netlist::port_width($out_port)"
}

# Chains
set scan_flops [lsort [lmap name [array names netlist::master] {
  expr {[netlist::is_scan_flop $name] ? $name : [continue]}
}]]
set plain_flops [lmap name [array names netlist::master] {
  expr {[string match DFF* $netlist::master($name)] ? $name : [continue]}
}]
foreach name [lrange $plain_flops 0 4] {
  netlist::problem "flop $name ($netlist::master($name)) is not a scan flop"
}
set lengths {}
set inverts {}
set by_clock {}
set report {}
for {set index 0} {$index < $chains} {incr index} {
  set chain [netlist::trace_chain $index $in_port $out_port]
  set flops [dict get $chain flops]
  set clocks [dict get $chain clocks]
  lappend lengths [llength $flops]
  lappend inverts [dict get $chain inverts]
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
    netlist::problem "chain $index is clocked from '[join $clocks {', '}]', not from one clock port"
  }
  dict lappend by_clock [join $clocks +] [llength $flops]
  lappend report [format "%2d  %-8s %5d  %-13s %s .. %s" $index [join $clocks +] [llength $flops] \
    [expr {[dict get $chain inverts] ? "inverting" : "not inverting"}] [lindex $flops 0] [lindex $flops end]]
}

# Scan flops left off the chains on purpose
set off_chain_patterns {}
if {[info exists env(SCAN_OFF_CHAIN)]} {
  set off_chain_patterns [regexp -all -inline {\S+} $env(SCAN_OFF_CHAIN)]
}
set matching {}
set accepted {}
foreach pattern $off_chain_patterns {
  dict set matching $pattern 0
  dict set accepted $pattern 0
}
set off_chain_patterns [dict keys $matching]
set unchained {}
set off_chain {}
set loose_flops {}
foreach name $scan_flops {
  # Escaped instance names are matched without their backslash
  set plain [regsub {^\\} $name {}]
  set owner ""
  foreach pattern $off_chain_patterns {
    if {[string match $pattern $plain]} {
      dict incr matching $pattern
      if {$owner eq ""} {
        set owner $pattern
      }
    }
  }
  if {[info exists netlist::on_chain($name)]} {
    continue
  }
  if {$owner eq ""} {
    lappend unchained $name
    continue
  }

  # SI and SE on a tie-low
  set loose {}
  foreach pin {SI SE} {
    set net [netlist::pin_net $name $pin]
    if {$net eq ""} {
      lappend loose "$pin is open"
    } elseif {![string match TIELO* [netlist::driver_cell $net]]} {
      lappend loose "$pin is on $net"
    }
  }
  # A spare flop that a fix wired into the function must be on a chain
  set output [netlist::pin_net $name QN]
  if {$output ne "" && ([info exists netlist::loads($output)] || [info exists netlist::alias($output)])} {
    lappend loose "QN drives $output"
  }
  if {[llength $loose] > 0} {
    lappend loose_flops "off-chain scan flop $name ($owner): [join $loose { and }]"
  } else {
    dict incr accepted $owner
    lappend off_chain [list $name $owner]
  }
}
if {[llength $unchained] > 0} {
  netlist::problem "[llength $unchained] of [llength $scan_flops] scan flops are on no chain, first [lindex $unchained 0]"
}
foreach message [lrange $loose_flops 0 4] {
  netlist::problem $message
}
if {[llength $loose_flops] > 5} {
  netlist::problem "[expr {[llength $loose_flops] - 5}] more off-chain scan flops without a tie-low SI and SE"
}
dict for {pattern count} $matching {
  if {$count == 0} {
    netlist::problem "SCAN_OFF_CHAIN pattern '$pattern' matches no scan flop"
  }
}

# The layout cuts each clock's flops into chains of equal length, so a longer or shorter
# chain has lost or gained flops
dict for {clock counts} $by_clock {
  set shortest [tcl::mathfunc::min {*}$counts]
  set longest [tcl::mathfunc::max {*}$counts]
  if {$longest - $shortest > 1} {
    netlist::problem "chains on $clock hold $shortest to $longest flops, not an equal share"
  }
}

file mkdir $work_dir
set handle [open [file join $work_dir chains.txt] w]
puts $handle "chain clock    flops  polarity      first .. last"
puts $handle [join $report \n]
close $handle
puts "scan: [llength $scan_flops] scan flops in $chains chains"
if {[llength $off_chain_patterns] > 0} {
  set counts [lmap pattern $off_chain_patterns {
    format "%s %d of %d matching" $pattern [dict get $accepted $pattern] [dict get $matching $pattern]
  }]
  puts "scan: [llength $off_chain] scan flops accepted off the chains: [join $counts {, }]"
  set handle [open [file join $work_dir off_chain.txt] w]
  puts $handle "flop pattern"
  foreach entry $off_chain {
    puts $handle [join $entry " "]
  }
  close $handle
}
puts [join $report \n]

# Chain table for the testbench. A broken chain keeps its traced part, so the simulation
# shows the break too.
set longest [tcl::mathfunc::max 1 {*}$lengths]
set handle [open [file join $work_dir scan_chains_pkg.sv] w]
puts $handle "// Scan chains traced from $netlist_path"
puts $handle "package scan_chains_pkg;"
puts $handle "  localparam int CHAINS = $chains;"
puts $handle "  localparam int LONGEST = $longest;"
puts $handle "  localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $handle "  localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join [lmap bit $inverts {expr {"1'b$bit"}}] {, }]};"
puts $handle "endpackage"
close $handle

set sources [concat $cell_models [list $macro_model $netlist_path [file join $work_dir scan_chains_pkg.sv] \
  [file join $script_dir scan_tb.sv]]]
set handle [open [file join $work_dir sources.f] w]
puts $handle [join $sources \n]
close $handle

# Simulation
set log [file join $work_dir scan.log]
file delete -force $log
cd $work_dir
set started [clock milliseconds]
set status 0
if {[catch {exec timeout $timeout_s {*}$env(SCAN_SIM) [file join $work_dir sources.f] >& $log} message options]} {
  set code [lindex [dict get $options -errorcode] 0]
  if {$code eq "CHILDSTATUS"} {
    set status [lindex [dict get $options -errorcode] 2]
  } else {
    set status -1
  }
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

set handle [open $log r]
set lines [split [read $handle] \n]
close $handle
set passed [lsearch -all -regexp $lines {^scan: chain \d+: .* pass$}]
set failed [lsearch -all -inline -regexp $lines {^scan: FAIL}]
foreach line $failed {
  puts stderr $line
}

set verdict {}
if {$status == 124} {
  lappend verdict "the simulation ran over $timeout_s s"
} elseif {$status != 0} {
  lappend verdict "the simulation ended with status $status, see $log"
}
if {[llength $failed] == 0 && [lsearch -regexp $lines {^scan: PASS}] < 0} {
  lappend verdict "the simulation log $log holds no verdict"
} elseif {[llength $passed] != $chains && [llength $failed] == 0} {
  lappend verdict "the simulation log reports [llength $passed] of $chains chains"
}
foreach problem $netlist::problems {
  lappend verdict $problem
}
if {[llength $failed] > 0} {
  lappend verdict "[llength $failed] failure lines from the simulation, see $log"
}
if {[llength $verdict] > 0} {
  foreach line $verdict {
    puts stderr "scan: FAIL: $line"
  }
  exit 1
}
if {[llength $off_chain_patterns] > 0} {
  puts [format "scan: PASS: %d chains, %d flops, %d of them off the chains, shifted in %.1f s" \
    $chains [llength $scan_flops] [llength $off_chain] $seconds]
} else {
  puts [format "scan: PASS: %d chains, %d flops, shifted in %.1f s" $chains [llength $scan_flops] $seconds]
}
exit 0
