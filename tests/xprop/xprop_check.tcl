#!/usr/bin/env tclsh
# Four-state check of a netlist from an unknown start

# The simulator command, up to its list of sources, comes from the environment (XPROP_SIM)

set script_dir [file dirname [file normalize [info script]]]
set repository [file dirname [file dirname $script_dir]]
source [file join $repository tests scan netlist.tcl]

proc fail {message} {
  puts stderr "xprop: FAIL: $message"
  exit 1
}

if {[llength $argv] != 4} {
  puts stderr "usage: xprop_check.tcl NETLIST CELLS_F MACRO_MODEL WORK_DIR"
  exit 2
}
lassign [lmap path $argv {file normalize $path}] netlist_path cells_list macro_model work_dir
set top pftau
set package [file join $repository rtl pftau_pkg.sv]
set timeout_s [expr {[info exists env(DFT_TIMEOUT)] ? $env(DFT_TIMEOUT) : 60}]

if {![info exists env(XPROP_SIM)] || [string trim $env(XPROP_SIM)] eq ""} {
  fail "XPROP_SIM names no simulator command"
}
foreach path [list $netlist_path $cells_list $macro_model $package] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

# Every cell must have a model and every statement must parse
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
foreach port {trk_ready clu_ready tau_valid tau_last tau_data cfg_ack cfg_rdata} {
  if {![info exists netlist::port_direction($port)] || $netlist::port_direction($port) ne "output"} {
    netlist::problem "$top has no output $port"
  }
}
if {[llength $netlist::problems] > 0} {
  foreach problem $netlist::problems {
    puts stderr "xprop: FAIL: $problem"
  }
  fail "$netlist_path cannot be simulated"
}

file mkdir $work_dir
set sources [concat $cell_models [list $macro_model $netlist_path $package [file join $script_dir xprop_tb.sv]]]
set handle [open [file join $work_dir sources.f] w]
puts $handle [join $sources \n]
close $handle

# Simulation, once a reset order: the register port released first, then the core
# released first while the port still holds its unknown start state
set failures 0
cd $work_dir
foreach order {port_first core_first} {
  set log [file join $work_dir xprop_$order.log]
  file delete -force $log
  set plusargs [expr {$order eq "core_first" ? "+core_first" : ""}]
  set started [clock milliseconds]
  set status 0
  if {[catch {exec timeout $timeout_s {*}$env(XPROP_SIM) [file join $work_dir sources.f] {*}$plusargs >& $log} message options]} {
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
  set failed [lsearch -all -inline -regexp $lines {^xprop: FAIL}]
  set passed [lsearch -inline -regexp $lines {^xprop: PASS}]
  foreach line $failed {
    puts stderr "$order: $line"
  }
  set verdict {}
  if {$status == 124} {
    lappend verdict "the simulation ran over $timeout_s s"
  } elseif {$status != 0} {
    lappend verdict "the simulation ended with status $status, see $log"
  }
  if {[llength $failed] == 0 && $passed eq ""} {
    lappend verdict "the simulation log $log holds no verdict"
  }
  if {[llength $failed] > 0} {
    lappend verdict "[llength $failed] failure lines from the simulation, see $log"
  }
  if {[llength $verdict] > 0} {
    foreach line $verdict {
      puts stderr "xprop: FAIL: $order: $line"
    }
    incr failures
  } else {
    puts [format "%s: %s (%.1f s)" $order $passed $seconds]
  }
}
exit [expr {$failures > 0}]
