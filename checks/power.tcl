# Standard-cell power of one testbench run from its switching activity
#
# Environment: POWER_DATABASE (.odb, or .def read over the platform LEFs), POWER_ACTIVITY (.vcd or
# .saif), POWER_SCOPE, POWER_PERIOD_NS, POWER_REPORT, and optionally POWER_SDC, POWER_SPEF and
# POWER_CORNER (TT).

proc power_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts stderr "power: FAIL: $name is not set"
    exit 1
  }
  return $default
}

# Inputs
set repo [file dirname [file dirname [file normalize [info script]]]]
set database [power_env POWER_DATABASE]
set activity [power_env POWER_ACTIVITY]
set scope [power_env POWER_SCOPE]
set period_ns [power_env POWER_PERIOD_NS]
set report [power_env POWER_REPORT]
set sdc [power_env POWER_SDC [file join $repo constraints pftau_func.sdc]]
set library_corner [power_env POWER_CORNER TT]
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set check_name power
source [file join $repo checks layout_load.tcl]
foreach file [concat [list $activity $sdc] $spef] {
  if {![file readable $file] || [file size $file] == 0} {
    check_fail "cannot read $file"
  }
}
if {![string is double -strict $period_ns] || $period_ns <= 0} {
  check_fail "POWER_PERIOD_NS is not a period: $period_ns"
}
if {[catch {read_sdc $sdc} message]} {
  check_fail "cannot read $sdc: $message"
}

# The run must have used the constraints' clock period, within 1%
set clock ""
foreach candidate [all_clocks] {
  if {$clock eq "" || [get_property $candidate period] < [get_property $clock period]} {
    set clock $candidate
  }
}
if {$clock eq ""} {
  check_fail "$sdc defines no clock"
}
set sdc_period_ns [expr {[sta::time_ui_sta [get_property $clock period]] * 1e9}]
if {abs($sdc_period_ns - $period_ns) > 0.01 * $sdc_period_ns} {
  check_fail "run period $period_ns ns differs from clock [get_name $clock] at $sdc_period_ns ns"
}

# Parasitics
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    check_fail "cannot read $spef: $message"
  }
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Activity
if {[string match *.saif $activity]} {
  set status [catch {read_saif -scope $scope $activity} message]
} else {
  set status [catch {read_vcd -scope $scope $activity} message]
}
if {$status} {
  check_fail "cannot read $activity: $message"
}

# Pins whose activity is a default rather than the run's must stay under 5%
tee -variable annotation_log {report_activity_annotation}
set annotated 0
set unannotated ""
foreach line [split $annotation_log "\n"] {
  if {[regexp {^\s*unannotated\s+([0-9]+)\s*$} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^\s*([a-z_]+)\s+([0-9]+)\s*$} $line -> source count]} {
    incr annotated $count
  }
}
if {$unannotated eq "" || $annotated + $unannotated == 0} {
  check_fail "no pin count in the activity annotation report"
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
if {$annotated_pct < 95.0} {
  check_fail [format "the activity covers %.1f%% of the pins (%d of %d), at least 95%% needed" \
    $annotated_pct $annotated [expr {$annotated + $unannotated}]]
}

# Power by group
tee -variable power_log {report_power -digits 4}
if {![regexp {\(Watts\)} $power_log]} {
  check_fail "the power report is not in watts"
}
set groups {}
foreach line [split $power_log "\n"] {
  set number {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?}
  if {[regexp "^(\[A-Za-z\]+)\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s" $line -> group internal switching leakage total]} {
    dict set groups $group $total
  }
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $groups $group]} {
    check_fail "no $group row in the power report"
  }
}
set total_mw [expr {1e3 * [dict get $groups Total]}]
set macro_mw [expr {1e3 * [dict get $groups Macro]}]
set pad_mw [expr {[dict exists $groups Pad] ? 1e3 * [dict get $groups Pad] : 0.0}]
set cells_mw [expr {$total_mw - $macro_mw - $pad_mw}]
if {$total_mw <= 0.0 || $cells_mw <= 0.0} {
  check_fail "the power report gives no standard-cell power"
}

# Summary for the ratio check
set channel [open $report w]
puts $channel "database $database"
puts $channel "activity $activity"
puts $channel "period_ns $period_ns"
puts $channel "corner $library_corner"
puts $channel [format "annotated_pct %.2f" $annotated_pct]
puts $channel [format "total_mw %.4f" $total_mw]
puts $channel [format "macro_mw %.4f" $macro_mw]
puts $channel [format "stdcell_mw %.4f" $cells_mw]
puts $channel ""
puts $channel [string trimright $power_log]
close $channel
puts [format "power: %s standard cells %.3f mW, total %.3f mW, macros %.3f mW, %.1f%% of pins annotated" \
  [file rootname [file tail $activity]] $cells_mw $total_mw $macro_mw $annotated_pct]
