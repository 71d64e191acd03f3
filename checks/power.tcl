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

# Power of the spares alone, where POWER_SPARES gives their name prefix: the spare cells and gates
# with their ties, and the clock-tree cells whose loads are all spares or such tree cells
set spare_prefix [expr {[info exists ::env(POWER_SPARES)] ? $::env(POWER_SPARES) : ""}]
if {$spare_prefix ne ""} {
  set block [ord::get_db_block]
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
      dict set spares [$inst getName] 1
    }
  }
  if {[dict size $spares] == 0} {
    check_fail "no instance is named ${spare_prefix}*"
  }
  set tree_cells 0
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $spares $name] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
      }
      set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
      if {[llength $loads] == 0 || [llength [$output getBTerms]] > 0} {
        continue
      }
      if {[llength [lmap load $loads {expr {[dict exists $spares $load] ? [continue] : $load}}]] == 0} {
        dict set spares $name 1
        incr tree_cells
        set grown 1
      }
    }
  }
  tee -variable spare_log [list report_power -instances [get_cells [dict keys $spares]] -digits 8]
  set spare_w 0.0
  set counted 0
  foreach line [split $spare_log "\n"] {
    set number {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?}
    if {[regexp "^\\s*($number)\\s+($number)\\s+($number)\\s+($number)\\s+(\\S+)\\s*$" $line -> internal switching leakage total name]} {
      set spare_w [expr {$spare_w + $total}]
      incr counted
    }
  }
  if {$counted != [dict size $spares]} {
    check_fail "the instance power report gives $counted of [dict size $spares] spare instances"
  }
  set spare_mw [expr {1e3 * $spare_w}]
  puts [format "power: %s spares %.4f mW in %d cells, %d of them clock-tree cells that clock only spares" \
    [file rootname [file tail $activity]] $spare_mw [dict size $spares] $tree_cells]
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
if {$spare_prefix ne ""} {
  puts $channel [format "spare_mw %.4f" $spare_mw]
  puts $channel "spare_cells [dict size $spares]"
}
puts $channel ""
puts $channel [string trimright $power_log]
close $channel
puts [format "power: %s standard cells %.3f mW, total %.3f mW, macros %.3f mW, %.1f%% of pins annotated" \
  [file rootname [file tail $activity]] $cells_mw $total_mw $macro_mw $annotated_pct]
