# One bad input for the flow's own checks, chosen by FLOW_CASE; the session must fail
source [file join [file dirname [info script]] .. .. flow setup.tcl]

set case [flow_env FLOW_CASE ""]
load_stage $build_dir/3_place.odb
set block [ord::get_db_block]

switch -- $case {
  unmatched_constraint {
    # Already failed in load_stage if the case's SDC names a missing port
  }
  unconstrained_endpoint {
    check_flow_constraints
  }
  unclocked_register {
    # A flop whose clock pin is left open is no spare behind a closed gate
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        break
      }
    }
    check_flow_constraints
  }
  closed_function_gate {
    # A clock gate of the function with its enable tied low leaves its registers unclocked, and
    # only the spare clock gates may do that
    set ::closed_gate_names spare_*_cg
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_tielo]
        set low [odb::dbNet_create $block case_low]
        [$tie findITerm L] connect $low
        [$inst findITerm ENA] disconnect
        [$inst findITerm ENA] connect $low
        break
      }
    }
    check_flow_constraints
  }
  unconnected_supply {
    # A cell left out of the connection rules keeps its supply pins open
    set inst [lindex [$block getInsts] 0]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        $iterm disconnect
      }
    }
    clear_global_connect
    check_supplies
  }
  illegal_macro {
    # A macro moved onto the placed cells of the link array
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $macro_master} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {40 * [$block getDbUnitsPerMicron]}] [expr {30 * [$block getDbUnitsPerMicron]}]
        break
      }
    }
    check_placement
  }
  default {
    flow_fail "unknown case '$case'"
  }
}
puts "flow case $case: no check failed"
