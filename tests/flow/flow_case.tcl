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
