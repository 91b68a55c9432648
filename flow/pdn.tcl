source [file join [file dirname [info script]] geometry.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps, which also cross the macros
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08

# M8 pairs only in the gaps below, between and above the bands and along the north edge
set strap_width 1.6
set strap_spacing 0.4
set pair_height [expr {2 * $strap_width + $strap_spacing}]
set gap_centres [list [expr {($core_ly + $band_base) / 2}]]
for {set band 0} {$band < $band_count} {incr band} {
  set top [expr {$band_base + $band * $band_pitch + $slice_height}]
  lappend gap_centres [expr {$top + ($band_pitch - $slice_height) / 2}]
}
set north_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set north_top [expr {max($north_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set north_strip [expr {$core_uy - $north_top}]
set north_pairs [expr {max(1, int($north_strip / 10.8))}]
for {set pair 0} {$pair < $north_pairs} {incr pair} {
  lappend gap_centres [expr {$north_top + ($pair + 0.5) * $north_strip / $north_pairs}]
}
foreach centre $gap_centres {
  set offset [expr {$centre - $pair_height / 2 - $core_ly}]
  add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing \
    -pitch [expr {2 * $pair_height}] -offset $offset -number_of_straps 1
}

# M9 mesh and the block pins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro supply pins on M4, reached from the M5 straps above them
define_pdn_grid -macro -name sram -voltage_domains CORE \
  -cells {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64} -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}
