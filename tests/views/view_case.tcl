#!/usr/bin/env tclsh
# One bad view made from the good ones, then the view check on it, which must fail with the
# case's message.
#
# view_case.tcl CASE GOOD_VIEW_DIR CASE_ROOT
# The check commands come from VIEW_LAYOUT_CMD, VIEW_LIBERTY_CMD and VIEW_GDS_CMD.

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Span of the braced group that opens at the first match of pattern from start
proc group_span {text pattern {start 0}} {
  if {![regexp -indices -start $start -- $pattern $text match]} {
    error "no match for '$pattern'"
  }
  set open [string first "\{" $text [lindex $match 0]]
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [list [lindex $match 0] $index]
        }
      }
    }
  }
  error "unbalanced group after '$pattern'"
}

# Span of one LEF pin, from PIN to its END line
proc lef_pin_span {text name} {
  set from [string first "  PIN $name\n" $text]
  set end "  END $name\n"
  set to [string first $end $text $from]
  if {$from < 0 || $to < 0} {
    error "no LEF pin $name"
  }
  return [list $from [expr {$to + [string length $end] - 1}]]
}

# Timing groups of one Liberty pin whose timing_type matches type, as spans
proc timing_spans {text pin type} {
  lassign [group_span $text "pin\\(\"[string map {[ \\[ ] \\]} $pin]\"\\)"] pin_start pin_end
  set spans {}
  set start $pin_start
  while {[regexp -indices -start $start {timing\(\)} $text match] && [lindex $match 0] < $pin_end} {
    lassign [group_span $text {timing\(\)} $start] from to
    if {[regexp "timing_type : $type;" [string range $text $from $to]]} {
      lappend spans [list $from $to]
    }
    set start [expr {$to + 1}]
  }
  if {[llength $spans] == 0} {
    error "pin $pin has no $type timing group"
  }
  return $spans
}

proc remove_timing {text pin type} {
  foreach span [lreverse [timing_spans $text $pin $type]] {
    set text [string replace $text {*}$span ""]
  }
  return $text
}

# Adds delta to every value of the matching timing groups
proc shift_timing {text pin type delta} {
  foreach span [lreverse [timing_spans $text $pin $type]] {
    set group [string range $text {*}$span]
    set shifted ""
    set last 0
    foreach {values} [regexp -all -inline -indices {values\([^)]*\)} $group] {
      lassign $values from to
      set numbers [regsub -all {(-?[0-9]+\.?[0-9]*)} [string range $group $from $to] "\[expr {\\1 + $delta}\]"]
      append shifted [string range $group $last $from-1] [subst -nobackslashes -novariables $numbers]
      set last [expr {$to + 1}]
    }
    append shifted [string range $group $last end]
    set text [string replace $text {*}$span $shifted]
  }
  return $text
}

lassign $argv case_file good_dir case_root
set case [file rootname [file tail $case_file]]
set case_dir [file normalize [file join $case_root $case]]
set good_dir [file normalize $good_dir]

# Case: view, check, expect, corner (Liberty cases) and make_view
set corner ""
source $case_file
foreach name {view check expect} {
  if {![info exists $name]} {
    puts stderr "view case $case: the case sets no $name"
    exit 1
  }
}

file delete -force $case_dir
file mkdir $case_dir/check
foreach path [glob -nocomplain -directory $good_dir -types f *] {
  file link -symbolic $case_dir/[file tail $path] $path
}
foreach path [glob -nocomplain -directory $good_dir/check *.tsv] {
  file copy $path $case_dir/check/
}
file delete $case_dir/$view
if {[catch {make_view $good_dir/$view $case_dir/$view} message]} {
  puts stderr "view case $case: cannot make the bad view: $message"
  exit 1
}

set ::env(VIEW_DIR) $case_dir
set ::env(VIEW_CHECK_DIR) $case_dir/check
if {$corner ne ""} {
  set ::env(VIEW_CORNER) $corner
}
set variable [dict get {lef VIEW_LAYOUT_CMD liberty VIEW_LIBERTY_CMD gds VIEW_GDS_CMD} $check]
if {![info exists ::env($variable)] || $::env($variable) eq ""} {
  puts stderr "view case $case: $variable is not set"
  exit 1
}
set log $case_dir/check.log
set status [catch {exec -ignorestderr {*}$::env($variable) > $log 2>@1} message]
set text [read_text $log]
if {!$status} {
  puts stderr "view case $case: the check passed a bad view"
  exit 1
}
if {![regexp -line -- "^.*(?:$expect).*$" $text line]} {
  puts stderr [join [lrange [split $text \n] end-20 end] \n]
  puts stderr "view case $case: the check failed without '$expect'"
  exit 1
}
puts "view case $case: fails as it must: $line"
