source [file join [file dirname [info script]] geometry.tcl]

proc macros_of {master_name pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  if {[dict size $found] != $count} {
    utl::error FLW 911 "found [dict size $found] of $count $master_name instances matching $pattern"
  }
  return $found
}

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# staging slices, save pins west and restore pins east
set save_slices [macros_of fakeregfile_128x64 {^u_save_mover[./].*u_slice([0-7])[./]u_macro$} 8]
set restore_slices [macros_of fakeregfile_128x64 {^u_restore_mover[./].*u_slice([0-7])[./]u_macro$} 8]

set inner_save_x [snap [expr {$centre_x - $centre_channel / 2 - $slice_width}] $core_lx $site_width]
set outer_save_x [snap [expr {$inner_save_x - $pin_channel - $slice_width}] $core_lx $site_width]
set inner_restore_x [snap [expr {$centre_x + $centre_channel / 2}] $core_lx $site_width]
set outer_restore_x [snap [expr {$inner_restore_x + $slice_width + $pin_channel}] $core_lx $site_width]

for {set band 0} {$band < $band_count} {incr band} {
  set y [expr {$band_base + $band * $band_pitch}]
  set outer [expr {2 * $band}]
  set inner [expr {2 * $band + 1}]
  place_macro -macro_name [[dict get $save_slices $outer] getName] -location [list $outer_save_x $y] -orientation R0
  place_macro -macro_name [[dict get $save_slices $inner] getName] -location [list $inner_save_x $y] -orientation R0
  place_macro -macro_name [[dict get $restore_slices $inner] getName] -location [list $inner_restore_x $y] -orientation MY
  place_macro -macro_name [[dict get $restore_slices $outer] getName] -location [list $outer_restore_x $y] -orientation MY
}

# save-list banks in facing pairs west of the centre, their pins on shared channels
set banks [macros_of fakeram_256x64 {^u_save_lists[./].*u_bank([0-3])[./]u_macro$} 4]
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set back_gap [expr {2 * $site_width * 10}]
set x [snap [expr {$core_lx + $pin_channel}] $core_lx $site_width]
foreach index {0 1 2 3} orientation {R0 MY R0 MY} {
  place_macro -macro_name [[dict get $banks $index] getName] -location [list $x $control_base] -orientation $orientation
  set x [expr {$x + $bank_width + ($orientation eq "R0" ? $back_gap : $pin_channel)}]
  set x [snap $x $core_lx $site_width]
}

# descriptor table at the east edge, pins toward the request address pins
set table [macros_of fakeram7_64x256 {^u_qdt[./].*u_macro$} 1]
set table_master [[ord::get_db] findMaster fakeram7_64x256]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set x [snap [expr {$core_ux - $pin_channel - $table_width}] $core_lx $site_width]
place_macro -macro_name [[lindex [dict values $table] 0] getName] -location [list $x $control_base] -orientation MY

source [file join [file dirname [info script]] check_macros.tcl]
