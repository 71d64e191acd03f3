#!/usr/bin/env tclsh
# Scan and four-state checks on bad inputs, each of which must fail with its expected message

set script_dir [file dirname [file normalize [info script]]]
set repository [file dirname [file dirname $script_dir]]
source [file join $script_dir netlist.tcl]

if {[llength $argv] < 5} {
  puts stderr "usage: run_cases.tcl NETLIST CELLS_F MACRO_MODEL WORK_DIR CASE.tcl..."
  exit 2
}
lassign [lmap path [lrange $argv 0 3] {file normalize $path}] netlist_path cells_list macro_model work_dir
set cases [lmap path [lrange $argv 4 end] {file normalize $path}]

set checks [dict create \
  scan [file join $repository tests scan scan_check.tcl] \
  xprop [file join $repository tests xprop xprop_check.tcl]]

# Helpers for the cases
proc read_file {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

proc cell_models {} {
  global cells_list
  return [lsearch -all -inline -not [split [read_file $cells_list] \n] {}]
}

# Loads the netlist once for all cases
proc design {} {
  global netlist_path macro_model netlist_text
  if {![info exists netlist_text]} {
    netlist::read_models [concat [cell_models] [list $macro_model]]
    set netlist_text [netlist::load $netlist_path pftau]
    netlist::index
    if {[llength $netlist::problems] > 0} {
      error "the netlist does not load: [lindex $netlist::problems 0]"
    }
  }
  return $netlist_text
}

proc chain_flops {index} {
  design
  array unset netlist::on_chain
  return [dict get [netlist::trace_chain $index scan_in scan_out] flops]
}

# Replaces the connection of PIN on INSTANCE in TEXT
proc reconnect {text instance pin net} {
  design
  set statement $netlist::statement($instance)
  set start [string first $statement $text]
  if {$start < 0 || [string first $statement $text [expr {$start + 1}]] >= 0} {
    error "instance $instance is not found once in the netlist text"
  }
  if {[regsub "\\.$pin\\s*\\(\[^()\]*\\)" $statement ".$pin\($net\)" changed] != 1} {
    error "instance $instance has no pin $pin"
  }
  return [string replace $text $start [expr {$start + [string length $statement] - 1}] $changed]
}

# Cases
set failures 0
foreach case_file $cases {
  set name [file rootname [file tail $case_file]]
  set case_dir [file join $work_dir $name]
  file delete -force $case_dir
  file mkdir $case_dir

  set check ""
  set expect ""
  set environment {}
  catch {rename make_input {}}
  if {[catch {source $case_file} message]} {
    puts stderr "case $name: FAIL: cannot read the case: $message"
    incr failures
    continue
  }
  if {![dict exists $checks $check] || $expect eq "" || [info procs make_input] eq ""} {
    puts stderr "case $name: FAIL: the case names no check, expected message or make_input"
    incr failures
    continue
  }
  if {[catch {make_input $netlist_path $cells_list $case_dir} inputs]} {
    puts stderr "case $name: FAIL: cannot make its input: $inputs"
    incr failures
    continue
  }
  lassign $inputs case_netlist case_cells

  set saved [array get env]
  foreach {variable value} $environment {
    set env($variable) $value
  }
  set status 0
  if {[catch {exec tclsh [dict get $checks $check] $case_netlist $case_cells $macro_model \
      [file join $case_dir work] 2>@1} output options]} {
    set errorcode [dict get $options -errorcode]
    set status [expr {[lindex $errorcode 0] eq "CHILDSTATUS" ? [lindex $errorcode 2] : -1}]
  }
  foreach {variable value} $environment {
    if {[dict exists $saved $variable]} {
      set env($variable) [dict get $saved $variable]
    } else {
      unset env($variable)
    }
  }
  write_file [file join $case_dir check.log] $output

  set matched [lsearch -inline -regexp [split $output \n] $expect]
  if {$status == 0} {
    puts stderr "case $name: FAIL: the $check check passed on a bad input"
    incr failures
  } elseif {$matched eq ""} {
    puts stderr "case $name: FAIL: the $check check failed (status $status) without /$expect/:"
    puts stderr [join [lrange [split $output \n] 0 20] \n]
    incr failures
  } else {
    puts "case $name: $check check fails as it should: [string trim $matched]"
  }
}

if {$failures > 0} {
  puts stderr "cases: FAIL: $failures of [llength $cases] cases"
  exit 1
}
puts "cases: PASS: [llength $cases] cases"
exit 0
