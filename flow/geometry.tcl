set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set slice_master [[ord::get_db] findMaster fakeregfile_128x64]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# bands of staging slices, band 0 at the south edge
set band_gap_rows 20
set band_rows [expr {int(ceil($slice_height / $row_height)) + $band_gap_rows}]
set band_pitch [expr {$band_rows * $row_height}]
set band_base [expr {$core_ly + $band_gap_rows * $row_height}]
set band_count 4
set datapath_top [expr {$band_base + ($band_count - 1) * $band_pitch + $slice_height}]
set control_base [expr {$band_base + $band_count * $band_pitch}]

# channel facing slice pins and the centre channel
set pin_channel 10.8
set centre_channel 10.8
set centre_x [expr {round(($core_lx + $core_ux) / 2 / $site_width) * $site_width}]
