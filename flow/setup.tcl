# Shared setup for every layout stage: libraries, LEFs, corners and RC
#
# Environment read by the flow scripts (defaults in brackets):
#   DESIGN        top module [pftau]
#   PLATFORM_DIR  ASAP7 platform folder [$FLOW_HOME/platforms/asap7]
#   FLOW_HOME     installed flow root, used only when PLATFORM_DIR is unset
#   LIB_DIR       Liberty folder [$PLATFORM_DIR/lib/NLDM]
#   BUILD_DIR     stage databases, reports and netlists [build/pftau]
#   NETLIST       synthesized netlist [$BUILD_DIR/synth.v]
#   SDC_FUNC      functional constraints [constraints/pftau_func.sdc]
#   THREADS       thread count, pinned so that runs repeat [8]
#   FLOW_SETTINGS settings files read after flow/settings.tcl, such as a grade's own [none]
#   FLOW_HOOKS    files of the router's own commands, read once a stage's database is loaded [none]

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc flow_fail {message} {
  puts stderr "FLOW-ERROR: $message"
  exit 1
}

if {![info exists ::env(FLOW_HOME)] && ![info exists ::env(PLATFORM_DIR)]} {
  flow_fail "neither FLOW_HOME nor PLATFORM_DIR is set"
}
set platform_dir [flow_env PLATFORM_DIR [file join [flow_env FLOW_HOME ""] platforms asap7]]
set design [flow_env DESIGN pftau]
set build_dir [flow_env BUILD_DIR build/$design]
set netlist [flow_env NETLIST [file join $build_dir synth.v]]
set sdc_file [flow_env SDC_FUNC constraints/pftau_func.sdc]
set threads [flow_env THREADS 8]

source [file join [file dirname [info script]] settings.tcl]
foreach settings_file [flow_env FLOW_SETTINGS ""] {
  if {![file readable $settings_file]} {
    flow_fail "settings $settings_file are missing"
  }
  source $settings_file
}

set_thread_count $threads
file mkdir $build_dir

# Platform files
set lib_dir [flow_env LIB_DIR $platform_dir/lib/NLDM]
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $lef_dir/fakeregfile_64x64.lef]

proc corner_libs {corner} {
  global lib_dir vt_tags vt_names
  set libs {}
  foreach vt $vt_tags {
    set name [dict get $vt_names $vt]
    lappend libs $lib_dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  # The macro has a typical view only, so it stands in every corner
  lappend libs $lib_dir/fakeregfile_64x64.lib
  return $libs
}

foreach file [concat [list $tech_lef] $cell_lefs $macro_lefs [corner_libs SS] [corner_libs FF]] {
  if {![file readable $file]} {
    flow_fail "platform file $file is missing"
  }
}

# Corners
# A timing view is written in a session with its one corner loaded, so the view scripts name it
set flow_corners [flow_env FLOW_CORNERS {slow SS fast FF}]
define_corners {*}[dict keys $flow_corners]
dict for {corner library_corner} $flow_corners {
  foreach lib [corner_libs $library_corner] {
    read_liberty -corner $corner $lib
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Parasitics per layer
proc set_flow_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # Clock nets are routed on M5 and above, so estimate them at M5 rather than the platform's average
  set_wire_rc -clock -layer M5
}

proc read_flow_sdc {} {
  global sdc_file
  if {![file readable $sdc_file]} {
    flow_fail "constraints $sdc_file are missing"
  }
  # A constraint that names nothing prints a warning only, so catch it here
  tee -variable sdc_log [list read_sdc $sdc_file]
  foreach line [split $sdc_log "\n"] {
    if {[regexp -nocase {warning|error} $line] && [regexp -nocase {not found|no match|matches nothing|does not exist|unknown|dropped|is gone} $line]} {
      flow_fail "constraint without a target in $sdc_file: $line"
    }
  }
}

# Before the chains are stitched the scan inputs float, so the floorplan leaves out the endpoint check.
# The functional mode leaves the scan ports, the chain heads and the reset synchronizers' first stages
# untimed on purpose (the shift mode and the asynchronous reset cover them), so only those may stay.
proc functional_exempt {pin} {
  global asynchronous_inputs
  if {[regexp {^scan_out\[[0-9]+\]$} $pin]} {
    return 1
  }
  if {![regexp {^(.*)/(SI|D)$} $pin -> inst_name pin_name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  # Repair may have put buffers or inverter pairs behind the port
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      if {($pin_name eq "SI" && [regexp {^scan_in\[[0-9]+\]$} $port]) || ($pin_name eq "D" && $port in $asynchronous_inputs)} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    # A pin tied to a constant has no path to time
    if {$driver ne "NULL" && [regexp {^TIE} [[$driver getMaster] getName]]} {
      return 1
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      if {$driver ne "NULL"} {
        puts stderr "  $pin is driven by [$driver getName] ([[$driver getMaster] getName])"
      }
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# A register behind a clock gate whose enable sits on a tie-low gets no clock in functional mode.
# Spare flops stand behind such gates on purpose, so a register may stay unclocked only behind a
# gate that closed_gate_names matches.
proc behind_closed_gate {pin} {
  if {![info exists ::closed_gate_names] || ![regexp {^(.*)/CLK$} $pin -> inst_name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      if {![string match $::closed_gate_names [$driver getName]]} {
        return 0
      }
      set enable [[$driver findITerm ENA] getNet]
      if {$enable eq "NULL"} {
        return 0
      }
      set drivers [lmap iterm [$enable getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
      return [expr {[llength $drivers] == 1 && [regexp {^TIELO} [[[lindex $drivers 0] getMaster] getName]]}]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc check_flow_constraints {{checks {}}} {
  tee -variable setup_log "check_setup -verbose $checks"
  set listing ""
  set open_endpoints 0
  set unclocked 0
  foreach line [split $setup_log "\n"] {
    if {[regexp {^Warning: There are [0-9]+ unconstrained endpoints} $line]} {
      set listing unconstrained
      continue
    }
    if {[regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.$} $line]} {
      set listing unclocked
      continue
    }
    if {[regexp {^Warning} $line]} {
      set listing ""
    }
    if {$listing eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> pin]} {
      if {![functional_exempt $pin]} {
        puts stderr "unconstrained endpoint $pin"
        incr open_endpoints
      }
      continue
    }
    if {$listing eq "unclocked" && [regexp {^\s+(\S+)$} $line -> pin]} {
      if {![behind_closed_gate $pin]} {
        puts stderr "unclocked register pin $pin"
        incr unclocked
      }
      continue
    }
    if {[regexp -nocase {unclocked|no clock|multiple clocks|combinational loop} $line]} {
      flow_fail "constraints incomplete: $line"
    }
  }
  if {$unclocked > 0} {
    flow_fail "constraints incomplete: $unclocked unclocked register pins"
  }
  if {$open_endpoints > 0} {
    flow_fail "$open_endpoints unconstrained endpoints"
  }
}

# Reads the previous stage's database and the constraints
proc load_stage {database} {
  if {![file readable $database]} {
    flow_fail "stage input $database is missing"
  }
  read_db $database
  foreach hook [flow_env FLOW_HOOKS ""] {
    source $hook
  }
  read_flow_sdc
  set_flow_rc
}

proc check_supplies {} {
  global supply_nets
  global_connect
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        flow_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net $supply_nets {
    check_power_grid -net $net
  }
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}
