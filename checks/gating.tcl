# Share of flops clocked through an integrated clock gate
#
# Environment: GATING_DATABASE (.odb, or .def read over the platform LEFs), and optionally
# GATING_MIN_PCT (90, the specification's limit) and GATING_AIM_PCT (97).

set check_name gating
if {![info exists ::env(GATING_DATABASE)] || $::env(GATING_DATABASE) eq ""} {
  puts stderr "gating: FAIL: GATING_DATABASE is not set"
  exit 1
}
set database $::env(GATING_DATABASE)
set library_corner ""
source [file join [file dirname [file normalize [info script]]] layout_load.tcl]
set min_pct [check_env GATING_MIN_PCT 90]
set aim_pct [check_env GATING_AIM_PCT 97]

# Clock gates have a GCLK output, flops a clock input and no GCLK
proc master_kind {master} {
  if {[$master getType] ne "CORE"} {
    return other
  }
  set clock_input 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "GCLK" && [$mterm getIoType] eq "OUTPUT"} {
      return gate
    }
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
      set clock_input 1
    }
  }
  if {$clock_input && [regexp {^(DHL|DLL)} [$master getName]]} {
    return latch
  }
  return [expr {$clock_input ? "flop" : "other"}]
}

# Buffers and inverters pass a clock through: one signal input and one output
proc pass_through_input {inst} {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
    } else {
      lappend inputs $iterm
    }
  }
  if {$outputs == 1 && [llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# Source of a clock pin: gate, port, or the cell that ends the trace
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return unconnected
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        return port
      }
      return undriven
    }
    set inst [$driver getInst]
    if {[master_kind [$inst getMaster]] eq "gate" && [[$driver getMTerm] getName] eq "GCLK"} {
      return gate
    }
    set iterm [pass_through_input $inst]
    if {$iterm eq "NULL"} {
      return [[$inst getMaster] getName]
    }
  }
  return loop
}

# Flops by clock source
set kinds {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    dict set kinds [$cell getName] [master_kind $cell]
  }
}
set flops 0
set gated 0
set gates 0
set free_by_group {}
foreach inst [$block getInsts] {
  set kind [dict get $kinds [[$inst getMaster] getName]]
  if {$kind eq "gate"} {
    incr gates
  }
  if {$kind ne "flop" && $kind ne "latch"} {
    continue
  }
  incr flops
  set clock_pin NULL
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      set clock_pin $iterm
    }
  }
  set source [clock_source $clock_pin]
  if {$source eq "gate"} {
    incr gated
    continue
  }
  if {$source eq "loop" || $source eq "unconnected" || $source eq "undriven"} {
    check_fail "clock pin of [$inst getName] is $source"
  }
  # Group the free flops by their unit and register name
  regsub {\$_[A-Z0-9_]+_$} [$inst getName] "" group
  regsub -all {\\?\[[0-9]+\\?\]} $group "" group
  regsub {_reg$} $group "" group
  dict incr free_by_group "$group ($source)"
}
if {$flops == 0} {
  check_fail "$database holds no flops"
}

# Result
set gated_pct [expr {100.0 * $gated / $flops}]
puts [format "gating: %d of %d flops behind %d clock gates (%.2f%%) in %s" $gated $flops $gates $gated_pct $database]
puts "gating: free-running registers"
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $free_by_group] {
  puts [format "  %5d  %s" $count $group]
}
if {$gated_pct < $min_pct} {
  check_fail [format "%.2f%% of flops behind clock gates, at least %s%% required" $gated_pct $min_pct]
}
if {$gated_pct < $aim_pct} {
  puts [format "gating: %.2f%% is under the %s%% aimed at" $gated_pct $aim_pct]
}
puts "gating: PASS"
