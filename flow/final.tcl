# Final stage: ECO on the routed design, then database, netlist, parasitics, GDS and picture
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage $build_dir/5_route.odb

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

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer $global_route_adjustment
set report_dir $build_dir/reports
file mkdir $report_dir
file delete {*}[glob -nocomplain $report_dir/6_*.rpt]

source [file join [file dirname [info script]] eco.tcl]
check_placement
check_supplies

# Database and netlist, written ahead of extraction, which drops the router's patches
write_stage 6_final
write_verilog -remove_cells $filler_cells $build_dir/6_final.v
set violations [detailed_route_num_drvs]
set report [open $report_dir/6_final_drc_count.rpt w]
puts $report "router violations $violations"
close $report

# Parasitics for each corner, from the kit's one set of rules
extract_parasitics -ext_model_file $extraction_rules
foreach corner {slow fast} {
  write_spef $build_dir/6_final.$corner.spef
}
read_spef $build_dir/6_final.slow.spef

# Final figures
tee -file $report_dir/6_final_area.rpt {report_design_area}
tee -file $report_dir/6_final_clock.rpt {report_clock_skew -setup}
tee -file $report_dir/6_final_clock.rpt -append {report_clock_skew -hold}
tee -file $report_dir/6_final_clock.rpt -append {report_clock_latency}

# The scan enable's tree is held to the limits too, as at sign-off
unset_case_analysis [get_ports $scan_enable_port]
tee -file $report_dir/6_final_electrical.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set_case_analysis 0 [get_ports $scan_enable_port]

foreach scene {slow fast shift_slow shift_fast} {
  foreach delay {max min} {
    tee -file $report_dir/6_final_timing.rpt -append \
      [list report_checks -path_delay $delay -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1]
  }
}

# Worst and total negative slack by mode and corner
set summary [list "router violations $violations"]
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
set report [open $report_dir/6_final_summary.rpt w]
puts $report [join $summary "\n"]
close $report
puts [join $summary "\n"]

# GDS from the DEF with the cells' own layouts; the register files have none and stay empty
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
exec -ignorestderr klayout -zz -r [file join [file dirname [info script]] gds_merge.py] \
  -rd def=$build_dir/6_final.def -rd gds=$build_dir/6_final.gds -rd lyt=$layer_map \
  -rd lefs=[join $lefs] -rd cells=[join $cell_gds_files] -rd top=$design >@ stdout 2>@ stderr

# Picture
exec -ignorestderr env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$platform_dir \
  IMAGE_DEF=$build_dir/6_final.def IMAGE_FILE=$build_dir/6_final.png \
  openroad -exit -no_splash [file join [file dirname [info script]] image.tcl] >@ stdout 2>@ stderr
