# Clock trees, then setup and hold repair at both corners
source [file join [file dirname [info script]] setup.tcl]

load_stage $build_dir/3_place.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer $global_route_adjustment
set report_dir $build_dir/reports
file mkdir $report_dir
file delete $report_dir/4_cts_tree.rpt $report_dir/4_cts_timing.rpt

# Trees for clk and cfg_clk
# One tree each, through the clock gates to the flops and the register files' clock pins.
# Skew is bounded, or the builder spends it on setup and leaves the port registers apart.
estimate_parasitics -placement

# Flops behind closed spare gates stay out of the main trees. Balanced with them, the first tree of
# release 1.4 padded the functional branches with 87 more leaf buffers. They get small trees of
# their own afterwards, which nothing balances, since they have no timed path while closed.
set closed_sinks {}
if {[info exists closed_gate_names]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $closed_gate_names [$inst getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend closed_sinks [list $iterm $gated]
        }
      }
    }
  }
  foreach sink $closed_sinks {
    [lindex $sink 0] disconnect
  }
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -max_slew $cts_max_slew
if {[llength $closed_sinks] > 0} {
  set closed_nets {}
  foreach sink $closed_sinks {
    lassign $sink iterm net
    $iterm connect $net
    dict set closed_nets [$net getName] 1
  }
  clock_tree_synthesis -clk_nets [dict keys $closed_nets] -buf_list $cts_buffers -root_buf [lindex $cts_buffers 0] \
    -max_slew $cts_max_slew
}
set_propagated_clock [all_clocks]

# The timer counts an input port without loads as an open endpoint once its delay has a reference
# pin, so the full check runs while the budgets still count from the clock port
check_flow_constraints

# Port budgets follow the tree
set ::clock_tree_built 1

# Shift mode beside the functional one, so that repairs and reports see the scan ports too.
# The first mode takes over the constraints' default mode, which is then read again.
set_mode func
read_flow_sdc
read_sdc -mode shift [flow_env SDC_SHIFT constraints/pftau_shift.sdc]
define_scene shift_slow -mode shift -liberty [corner_libs SS]
define_scene shift_fast -mode shift -liberty [corner_libs FF]
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

tee -file $report_dir/4_cts_tree.rpt {report_clock_skew -setup}
tee -file $report_dir/4_cts_tree.rpt -append {report_clock_skew -hold}
tee -file $report_dir/4_cts_tree.rpt -append {report_clock_latency}

# Repair
# scan_en is constant in both modes, so repair leaves its tree alone although its slew counts at
# sign-off. The case analysis is lifted for repair_design only.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin
# Hold repair may take the kit's delay cells, which the weak-cell bar leaves out
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
check_supplies
check_flow_constraints {-no_clock -multiple_clock -loops -generated_clocks}

# Figures after the tree
estimate_parasitics -placement
tee -file $report_dir/4_cts_area.rpt {report_design_area}
tee -file $report_dir/4_cts_tree.rpt -append {report_clock_skew -setup}
tee -file $report_dir/4_cts_tree.rpt -append {report_clock_skew -hold}
foreach scene {slow fast shift_slow shift_fast} {
  foreach delay {max min} {
    tee -file $report_dir/4_cts_timing.rpt -append \
      [list report_checks -path_delay $delay -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1]
  }
}
tee -file $report_dir/4_cts_timing.rpt -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Worst and total negative slack by mode and corner
set summary {}
foreach scene {slow fast shift_slow shift_fast} {
  foreach delay {max min} {
    tee -quiet -variable ends \
      [list report_checks -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -format end]
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $ends "\n"] {
      if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
    }
    lappend summary [format "%-10s %-5s worst %8.1f ps  total negative %9.1f ps  failing %d" \
      $scene [dict get {max setup min hold} $delay] $worst $total $failing]
  }
}
set report [open $report_dir/4_cts_summary.rpt w]
puts $report [join $summary "\n"]
close $report
puts [join $summary "\n"]

write_stage 4_cts
