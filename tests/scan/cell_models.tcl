#!/usr/bin/env tclsh
# List of cell models for gate-level simulation, in OUTPUT_DIR/cells.f

# The kit has models for RVT names only, so LVT and SLVT get renamed copies at run time

if {[llength $argv] != 2} {
  puts stderr "usage: cell_models.tcl MODEL_DIR OUTPUT_DIR"
  exit 2
}
lassign $argv model_dir output_dir

set groups {AO INVBUF OA SEQ SIMPLE}
set flavors {L SL}

file mkdir $output_dir
set listing {}
foreach group $groups {
  set sources [glob -nocomplain -directory $model_dir asap7sc7p5t_${group}_RVT_TT_*.v]
  if {[llength $sources] != 1} {
    puts stderr "cell_models: FAIL: expected one $group model in $model_dir, found [llength $sources]"
    exit 1
  }
  lappend models $group [lindex $sources 0]
}
set empty [file join $model_dir empty.v]
if {![file readable $empty]} {
  puts stderr "cell_models: FAIL: $empty is missing"
  exit 1
}
lappend models EMPTY $empty

foreach {group source} $models {
  set handle [open $source r]
  set text [read $handle]
  close $handle
  if {![regexp {_ASAP7_75t_R\M} $text]} {
    puts stderr "cell_models: FAIL: $source names no RVT cell"
    exit 1
  }
  lappend listing [file normalize $source]
  foreach flavor $flavors {
    set target [file join $output_dir [string tolower $group]_$flavor.v]
    set handle [open $target w]
    puts -nonewline $handle [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavor]
    close $handle
    lappend listing [file normalize $target]
  }
}

set handle [open [file join $output_dir cells.f] w]
puts $handle [join $listing \n]
close $handle
puts "cell_models: [llength $listing] model files in $output_dir"
