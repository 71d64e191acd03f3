# gatesyn script: flat netlist of the block at the slow corner
# Inputs come from the environment (tools.mk exports them).

proc env_list {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "synth.tcl: $name is not set"
    }
    return [string trim $::env($name)]
}

set top [env_list SYNTH_TOP]
set netlist [env_list SYNTH_NETLIST]
set summary [env_list SYNTH_SUMMARY]
set stages [env_list SYNTH_STAGES]

set_thread_count [env_list SYNTH_THREADS]

# Libraries
# Standard cells come first because the first library sets the units (ps, fF). The macro's
# Liberty comes last and stays a black box.
foreach lib [env_list SYNTH_LIBS] { read_liberty $lib }
foreach lib [env_list SYNTH_MACRO_LIBS] { read_liberty $lib }
set_dont_use [env_list SYNTH_DONT_USE]

# Register names and polarity
# Every register of the RTL keeps its name and stores its own value, so the equivalence
# proofs and the sign-off's register checks can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design and constraints
read_rtl -top $top {*}[env_list SYNTH_RTL]
read_sdc -read_dir [env_list SYNTH_SDC_DIR] [env_list SYNTH_SDC]

# Ideal clocks
# The port budgets count from the registers' mean clock arrival, so the ports must not lose
# the depth of the tree as they would under the default estimate of the clock tree.
set_clock_latency 0 [all_clocks]

synthesize -effort high -stages $stages
write_netlist $netlist

report_results
report_estimate -path_count 4
report_check_types

# Worst path into each unit
set units {}
foreach cell [get_cells u_*] {
    set unit [lindex [split [get_full_name $cell] .] 0]
    if {$unit ni $units} { lappend units $unit }
}
foreach unit [lsort $units] {
    puts "Worst path into $unit"
    report_checks -to [get_cells $unit.*] -path_count 1
}
report_checks -path_count 10 -format end

# Summary
proc is_flop {ref} { expr {[string match DFF* $ref] || [string match SDF* $ref]} }
proc is_buffer {ref} { expr {[string match BUF* $ref] || [string match HB* $ref]} }

set area 0.0
set macro_area 0.0
array set count {total 0 logic 0 buffers 0 inverters 0 ties 0 flops 0 gated 0 gates 0 macros 0 slvt 0 lvt 0 rvt 0}
array set lib_area {}
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {![info exists lib_area($ref)]} {
        set lib_area($ref) [get_property [get_lib_cells -of_objects $cell] area]
    }
    if {$ref eq "fakeregfile_64x64"} {
        incr count(macros)
        set macro_area [expr {$macro_area + $lib_area($ref)}]
        continue
    }
    incr count(total)
    set area [expr {$area + $lib_area($ref)}]
    if {[string match *_SL $ref]} {
        incr count(slvt)
    } elseif {[string match *_L $ref]} {
        incr count(lvt)
    } else {
        incr count(rvt)
    }
    if {[is_buffer $ref]} {
        incr count(buffers)
    } elseif {[string match TIE* $ref]} {
        incr count(ties)
    } else {
        incr count(logic)
    }
    if {[string match INV* $ref]} { incr count(inverters) }
    if {[string match ICG* $ref]} { incr count(gates) }
    if {[is_flop $ref]} {
        incr count(flops)
        set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
        if {[llength $driver] && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
            incr count(gated)
        }
    }
}

proc share {part whole} { expr {$whole ? 100.0 * $part / $whole : 0.0} }

set out [open $summary w]
puts $out "cells            $count(total)"
puts $out "logic_cells      $count(logic)"
puts $out "buffers          $count(buffers)"
puts $out "inverters        $count(inverters)"
puts $out "tie_cells        $count(ties)"
puts $out "flops            $count(flops)"
puts $out "clock_gates      $count(gates)"
puts $out [format "gated_flops_pct  %.1f" [share $count(gated) $count(flops)]]
puts $out [format "slvt_pct         %.1f" [share $count(slvt) $count(total)]]
puts $out [format "lvt_pct          %.1f" [share $count(lvt) $count(total)]]
puts $out [format "rvt_pct          %.1f" [share $count(rvt) $count(total)]]
puts $out [format "cell_area_um2    %.1f" $area]
puts $out "macros           $count(macros)"
puts $out [format "macro_area_um2   %.1f" $macro_area]
puts $out [format "worst_slack_ps   %.1f" [worst_slack -max]]
close $out
