set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and thin M5 straps over the cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08

# rows of staging slices, from the placed macros
set slice_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend slice_spans [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
set slice_rows {}
foreach span [lsort -real -index 0 $slice_spans] {
  lassign $span low high
  if {[llength $slice_rows] > 0 && $low <= [lindex $slice_rows end 1]} {
    lset slice_rows end 1 [expr {max([lindex $slice_rows end 1], $high)}]
  } else {
    lappend slice_rows $span
  }
}

# M8 pairs over the whole core: a fixed count over each row of slices, about every 5.4 um elsewhere
set pairs_over_slices 6
set pair_pitch 5.4
set strap_spacing 1.0
set intervals {}
set low $core_ly
foreach row $slice_rows {
  lassign $row row_low row_high
  lappend intervals [list $low $row_low 0]
  lappend intervals [list $row_low $row_high $pairs_over_slices]
  set low $row_high
}
# pdngen wants the offset plus the pair's whole width inside the core
lappend intervals [list $low [expr {$core_uy - 1.0}] 0]
# pdngen drops a strap that stands closer than about 2 um to a strap of another call, so each
# interval keeps 0.5 um free at both ends
foreach interval $intervals {
  lassign $interval low high pairs
  set low [expr {$low + 0.5}]
  set high [expr {$high - 0.5}]
  if {$pairs == 0} {
    set pairs [expr {max(1, round(($high - $low) / $pair_pitch))}]
  }
  set slot [expr {($high - $low) / $pairs}]
  set width [expr {min(2.0, floor(($slot / 2 - $strap_spacing) * 100) / 100)}]
  if {$width < 0.5} {
    continue
  }
  set offset [expr {$low + $slot / 2 - ($width + $strap_spacing) / 2 - $core_ly}]
  add_pdn_stripe -grid core -layer M8 -width $width -spacing $strap_spacing -pitch $slot \
    -offset $offset -number_of_straps $pairs -starts_with POWER
}

# M9 mesh and the block pins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# M5 over the macros, with one row of cuts to each M8 strap so that a stack takes few M6
# tracks. The straps are 0.312 um. At 0.216 um the M7 pads of their stacks were 0.192 um wide, an
# even multiple of the M7 width that the kit's M7.W.3 forbids (222 markers in run closure3), and
# 0.12 um straps gave 4.6% of drop at the slices. The sign-off's solver draws a macro's current from
# the middle of each pin strip, so one VDD and VSS pair straddles the middle of a slice.
set slice_width [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getWidth] / $dbu}]
set macro_strap_width 0.312
set macro_strap_spacing 0.216
set macro_strap_pitch 2.784
set macro_strap_offset [expr {fmod($slice_width / 2 - $macro_strap_width, $macro_strap_pitch)}]
define_pdn_grid -macro -name sram -voltage_domains CORE \
  -cells {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64} -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -spacing $macro_strap_spacing \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 1
