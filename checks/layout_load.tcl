# Layout and libraries for the project's own layout checks

proc check_fail {message} {
  puts stderr "$::check_name: FAIL: $message"
  exit 1
}

proc check_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    check_fail "$name is not set"
  }
  return $default
}

set repo [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir [file join [check_env FLOW_HOME] platforms asap7]
}
set lib_dir [check_env LIB_DIR $platform_dir/lib/NLDM]
if {![file readable $database] || [file size $database] == 0} {
  check_fail "cannot read $database"
}
source [file join $repo flow settings.tcl]

# Libraries, only where the check needs timing or power views
if {$library_corner ne ""} {
  set libraries {}
  foreach vt $vt_tags {
    set name [dict get $vt_names $vt]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set matches [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${name}_${library_corner}_nldm_2*.lib*]
      if {[llength $matches] != 1} {
        check_fail "expected one $group $name library at $library_corner in $lib_dir, found [llength $matches]"
      }
      lappend libraries [lindex $matches 0]
    }
  }
  lappend libraries $lib_dir/$macro_master.lib
  foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
      check_fail "cannot read $library: $message"
    }
  }
}

# A DEF is read over the platform LEFs, a database stands alone
if {[string match *.def $database]} {
  set lef_dir $platform_dir/lef
  set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach vt $vt_tags {
    lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lefs $lef_dir/$macro_master.lef
  foreach lef $lefs {
    if {[catch {read_lef $lef} message]} {
      check_fail "cannot read $lef: $message"
    }
  }
  set status [catch {read_def $database} message]
} else {
  set status [catch {read_db $database} message]
}
if {$status} {
  check_fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  check_fail "$database holds no design"
}
