# Share of SLVT cells among the placed standard cells
#
# Environment: VT_DATABASE (.odb, or .def read over the platform LEFs), and optionally
# VT_MAX_SLVT_PCT (32, the specification's limit).

set check_name vt_share
if {![info exists ::env(VT_DATABASE)] || $::env(VT_DATABASE) eq ""} {
  puts stderr "vt_share: FAIL: VT_DATABASE is not set"
  exit 1
}
set database $::env(VT_DATABASE)
set library_corner ""
source [file join [file dirname [file normalize [info script]]] layout_load.tcl]
set max_pct [check_env VT_MAX_SLVT_PCT 32]

# Cells by threshold voltage, from the master name's suffix; taps, fill and decaps are not counted
set counts {}
foreach vt $vt_tags {
  dict set counts $vt 0
}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt] || ![dict exists $counts $vt]} {
    check_fail "cannot tell the threshold voltage of [$inst getName] ($name)"
  }
  dict incr counts $vt
  incr cells
}
if {$cells == 0} {
  check_fail "$database holds no standard cells"
}

# Result
foreach vt $vt_tags {
  puts [format "vt_share: %-5s %6d cells  %6.2f%%" [dict get $vt_names $vt] [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
set slvt_pct [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "vt_share: %d of %d cells are SLVT (%.2f%%) in %s" [dict get $counts SL] $cells $slvt_pct $database]
if {$slvt_pct > $max_pct} {
  check_fail [format "%.2f%% of cells are SLVT, at most %s%% allowed" $slvt_pct $max_pct]
}
puts "vt_share: PASS"
