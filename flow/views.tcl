# Hand-off views of the routed block: the abstract LEF, and the Liberty view of one corner
source [file join [file dirname [info script]] setup.tcl]

set view_corner [flow_env VIEW_CORNER SS]
set view_dir $build_dir/views
file mkdir $view_dir

# Budgets count from the built tree, and the views carry no neighbour's driver
set ::clock_tree_built 1
set ::pftau_view_without_drivers 1
if {![file readable $build_dir/6_final.odb]} {
  flow_fail "stage input $build_dir/6_final.odb is missing"
}
read_db $build_dir/6_final.odb
read_flow_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.slow.spef

write_timing_model -library_name pftau_$view_corner -cell_name pftau $view_dir/pftau_$view_corner.lib
if {$view_corner eq "SS"} {
  # Every layer that the block uses is blocked over the whole die, as the parent routes nothing
  # across the block, so an ECO's new wires leave the abstract as it was
  write_abstract_lef -bloat_occupied_layers $view_dir/pftau.lef

  # Pin order: name, edge, centre and layer of every signal pin, west to east and south to north
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y <= [$die yMin] + $dbu} {
          set edge south
        } elseif {$y >= [$die yMax] - $dbu} {
          set edge north
        } elseif {$x <= [$die xMin] + $dbu} {
          set edge west
        } else {
          set edge east
        }
        lappend rows [list [$term getName] $edge [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [[$box getTechLayer] getName]]
      }
    }
  }
  set pins [open $view_dir/pftau_pins.csv w]
  puts $pins "pin,edge,x_um,y_um,layer"
  foreach row [lsort -real -index 3 [lsort -real -index 2 $rows]] {
    puts $pins [format "%s,%s,%.3f,%.3f,%s" {*}$row]
  }
  close $pins
}
