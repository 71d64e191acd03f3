# Power grid: M1/M2 rails, M5/M6 straps, M7 to M9 mesh, and a grid over each SRAM

proc strap {grid layer values args} {
  lassign $values width spacing pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$args
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, fed from the block's M9 pins
define_pdn_grid -name core -voltage_domains CORE -pins $pin_top_supply_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M7 $m7_strap
strap core M8 $m8_strap
strap core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the cut spacing rules, so the cut pitch is given
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAM grid: dense M5/M6 straps over the M4 stripes, so a 2 mW macro adds little drop
# Each SRAM carries its own M7 straps up to the M8 mesh. The core M7 straps fall where their pitch
# puts them, and one in a halo is missed by the SRAM's M6 straps, which end at its last M5 strap.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
  -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
strap sram M5 $macro_m5_strap
strap sram M6 $macro_m6_strap
strap sram M7 $macro_m7_strap
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid sram -layers {M7 M8}

pdngen
