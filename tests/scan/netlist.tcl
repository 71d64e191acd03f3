# Flat gate-level netlist reader and scan chain tracer, shared by the scan and four-state checks

namespace eval netlist {
  variable problems {}
}

proc netlist::problem {message} {
  variable problems
  lappend problems $message
}

proc netlist::read_text {path} {
  if {![file readable $path]} {
    return -code error "cannot read $path"
  }
  set handle [open $path r]
  set text [::read $handle]
  close $handle
  return $text
}

proc netlist::strip_comments {text} {
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all -line {//.*$} $text {} text
  return $text
}

proc netlist::plain_name {name} {
  return [string trim $name]
}

# Pin directions of every module in the cell and macro models
proc netlist::read_models {paths} {
  variable direction
  array unset direction
  foreach path $paths {
    set text [strip_comments [read_text $path]]
    regsub -all {\mprimitive\M.*?\mendprimitive\M} $text { } text
    regsub -all {\mspecify\M.*?\mendspecify\M} $text { } text
    foreach chunk [lrange [regsplit $text {\mendmodule\M}] 0 end-1] {
      if {![regexp {\mmodule\s+([A-Za-z_][\w$]*)} $chunk -> module]} {
        continue
      }
      foreach {-> kind list} [regexp -all -inline {\m(input|output|inout)\M([^;]*?)(?=;|\m(?:input|output|inout)\M|\)\s*;)} $chunk] {
        regsub -all {\[[^\]]*\]} $list { } list
        regsub -all {\m(logic|wire|reg|signed|unsigned|var|tri)\M} $list { } list
        foreach pin [regexp -all -inline {[A-Za-z_][\w$]*} $list] {
          set direction($module,$pin) $kind
        }
      }
      set direction($module) 1
    }
  }
}

proc netlist::regsplit {text pattern} {
  set pieces {}
  set start 0
  foreach match [regexp -all -inline -indices $pattern $text] {
    lassign $match first last
    lappend pieces [string range $text $start [expr {$first - 1}]]
    set start [expr {$last + 1}]
  }
  lappend pieces [string range $text $start end]
  return $pieces
}

# Reads module TOP of a flat netlist. Every statement must be a port, wire, assign or cell instance.
proc netlist::load {path top} {
  variable master
  variable pins
  variable port_direction
  variable port_width
  variable assigns
  variable statement
  array unset master
  array unset pins
  array unset port_direction
  array unset port_width
  array unset statement
  set assigns {}

  set text [read_text $path]
  set body_text [strip_comments $text]
  if {![regexp -indices "\\mmodule\\s+[string map {$ \\$} $top]\\s*\\(" $body_text header]} {
    return -code error "$path holds no module $top"
  }
  set body_start [string first ";" $body_text [lindex $header 1]]
  set body_end [string first "endmodule" $body_text $body_start]
  if {$body_start < 0 || $body_end < 0} {
    return -code error "module $top in $path has no end"
  }
  set body [string range $body_text [expr {$body_start + 1}] [expr {$body_end - 1}]]

  set unparsed 0
  foreach item [split $body ";"] {
    set item [string trim $item]
    if {$item eq ""} {
      continue
    }
    if {[regexp {^(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_][\w$]*)$} $item -> kind range high low name]} {
      set port_direction($name) $kind
      set port_width($name) [expr {$range eq "" ? 1 : abs($high - $low) + 1}]
      continue
    }
    if {[regexp {^wire\M} $item]} {
      continue
    }
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $item -> left right]} {
      lappend assigns [list [plain_name $left] [plain_name $right]]
      continue
    }
    if {[regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $item -> cell name connections]} {
      set name [plain_name $name]
      if {[info exists master($name)]} {
        problem "instance $name is declared twice"
      }
      set master($name) $cell
      set statement($name) $item
      set pin_list {}
      foreach {-> pin net} [regexp -all -inline {\.([A-Za-z_][\w$]*)\s*\(([^()]*)\)} $connections] {
        lappend pin_list $pin [plain_name $net]
      }
      set pins($name) $pin_list
      continue
    }
    incr unparsed
    if {$unparsed <= 5} {
      problem "unparsed statement: [string range [regsub -all {\s+} $item { }] 0 120]"
    }
  }
  if {$unparsed > 5} {
    problem "[expr {$unparsed - 5}] more unparsed statements"
  }
  if {[array size master] == 0} {
    problem "module $top holds no cell"
  }
  return $text
}

# Drivers and loads of every net, with the pin directions of the models
proc netlist::index {} {
  variable master
  variable pins
  variable direction
  variable assigns
  variable driver
  variable loads
  variable alias
  array unset driver
  array unset loads
  array unset alias
  set missing {}
  foreach name [array names master] {
    set cell $master($name)
    if {![info exists direction($cell)]} {
      dict set missing $cell 1
      continue
    }
    foreach {pin net} $pins($name) {
      if {$net eq "" || [string match "\{*" $net]} {
        continue
      }
      if {![info exists direction($cell,$pin)]} {
        problem "instance $name: cell $cell has no pin $pin"
        continue
      }
      if {$direction($cell,$pin) eq "output"} {
        if {[info exists driver($net)]} {
          problem "net $net has two drivers"
        }
        set driver($net) [list $name $pin]
      } else {
        lappend loads($net) [list $name $pin]
      }
    }
  }
  foreach cell [dict keys $missing] {
    problem "no model for cell $cell"
  }
  foreach pair $assigns {
    lassign $pair left right
    lappend alias($right) $left
    set driver($left) [list assign $right]
  }
}

proc netlist::pin_net {name pin} {
  variable pins
  if {[dict exists $pins($name) $pin]} {
    return [dict get $pins($name) $pin]
  }
  return ""
}

# Cell that drives NET, empty for a port, an assign or an undriven net
proc netlist::driver_cell {net} {
  variable driver
  variable master
  if {![info exists driver($net)]} {
    return ""
  }
  set name [lindex $driver($net) 0]
  if {![info exists master($name)]} {
    return ""
  }
  return $master($name)
}

proc netlist::is_scan_flop {name} {
  variable master
  return [string match SDF* $master($name)]
}

proc netlist::is_repeater {name} {
  variable master
  return [regexp {^(BUF|HB|INV)} $master($name)]
}

# Scan inputs and scan outputs that a net reaches through buffers, inverters and assigns,
# each with the number of inversions on the way
proc netlist::chain_targets {net} {
  variable loads
  variable alias
  variable master
  variable port_direction
  set targets {}
  set front [list [list $net 0]]
  for {set depth 0} {$depth < 32 && [llength $front] > 0} {incr depth} {
    set further {}
    foreach entry $front {
      lassign $entry net inversions
      # A port buffer drives the scan output's own net; functional outputs on the way are passed
      set port_base $net
      regexp {^(.+)\[\d+\]$} $net -> port_base
      if {$port_base eq "scan_out" && [info exists port_direction($port_base)]} {
        lappend targets [list port $net $inversions]
      }
      if {[info exists alias($net)]} {
        foreach port $alias($net) {
          lappend targets [list port $port $inversions]
        }
      }
      if {![info exists loads($net)]} {
        continue
      }
      foreach load $loads($net) {
        lassign $load name pin
        if {$pin eq "SI" && [is_scan_flop $name]} {
          lappend targets [list flop $name $inversions]
        } elseif {[is_repeater $name]} {
          set output [pin_net $name Y]
          if {$output ne ""} {
            lappend further [list $output [expr {$inversions + [string match INV* $master($name)]}]]
          }
        }
      }
    }
    set front $further
  }
  return $targets
}

# Clock port behind a clock pin, through repeaters and clock gates
proc netlist::clock_root {net} {
  variable driver
  variable port_direction
  variable master
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists port_direction($net)] && $port_direction($net) eq "input"} {
      return $net
    }
    if {![info exists driver($net)]} {
      return ""
    }
    lassign $driver($net) name pin
    if {$name eq "assign"} {
      set net $pin
    } elseif {[string match ICG* $master($name)]} {
      set net [pin_net $name CLK]
    } elseif {[is_repeater $name]} {
      set net [pin_net $name A]
    } else {
      return ""
    }
  }
  return ""
}

# Follows chain INDEX from scan_in[INDEX] to scan_out[INDEX]. Returns a dict with the
# flops in shift order, the inversion parity, the clock ports and whether it is whole.
proc netlist::trace_chain {index in_port out_port} {
  variable on_chain
  set in_net "$in_port\[$index\]"
  set out_net "$out_port\[$index\]"
  set flops {}
  set parity 0
  set clocks {}
  set whole 0
  set net $in_net
  while {1} {
    set targets [chain_targets $net]
    if {[llength $targets] == 0} {
      if {[llength $flops] == 0} {
        problem "chain $index: $in_net reaches no scan flop"
      } else {
        problem "chain $index breaks after [llength $flops] flops: [lindex $flops end] reaches no scan input nor $out_net"
      }
      break
    }
    if {[llength $targets] > 1} {
      problem "chain $index forks after [llength $flops] flops into [llength $targets] scan inputs"
      break
    }
    lassign [lindex $targets 0] kind target inversions
    set parity [expr {($parity + $inversions) % 2}]
    if {$kind eq "port"} {
      if {$target ne $out_net} {
        problem "chain $index ends on $target, not on $out_net"
      } else {
        set whole 1
      }
      break
    }
    if {[info exists on_chain($target)]} {
      problem "chain $index runs into flop $target, already on chain $on_chain($target)"
      break
    }
    set on_chain($target) $index
    lappend flops $target
    dict set clocks [clock_root [pin_net $target CLK]] 1
    set parity [expr {1 - $parity}]
    set net [pin_net $target QN]
    if {$net eq ""} {
      problem "chain $index: flop $target has no QN net"
      break
    }
  }
  return [dict create flops $flops inverts $parity clocks [dict keys $clocks] whole $whole]
}
