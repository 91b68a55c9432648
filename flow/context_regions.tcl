# The switch contexts are fenced for global placement only, the save context in the west region
# of the bands and the restore context in the east region. The fences are dropped again once
# the cells are placed (flow/post_global_place.tcl), because the legalizer moves every cell that
# joins no group out of a fence, clock and repair buffers included.
source [file join [file dirname [info script]] geometry.tcl]

# the bands end at the faces of the outer staging slices
set west_face $core_ux
set east_face $core_lx
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    set west_face [expr {min($west_face, [$box xMin] / double($dbu))}]
    set east_face [expr {max($east_face, [$box xMax] / double($dbu))}]
  }
}

# The fence leaves the pin channel free along the core edge for the port registers and the one
# along the slice faces for the read registers and hold buffers. Its height gives the context
# 40% of the fence, and it stands at the top of the bands below the tables it loads from.
set context_density 0.40

proc fence_context {name pattern low_x high_x} {
  upvar dbu dbu block block row_height row_height band_base band_base datapath_top datapath_top \
    context_density context_density

  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set master [$inst getMaster]
      lappend members $inst
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 960 "no instances match $pattern"
  }

  set height [expr {$area / $context_density / ($high_x - $low_x)}]
  set height [expr {ceil($height / $row_height) * $row_height}]
  set high_y $datapath_top
  set low_y [expr {max($band_base, $high_y - $height)}]

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($low_x * $dbu)}] [expr {round($low_y * $dbu)}] \
    [expr {round($high_x * $dbu)}] [expr {round($high_y * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 961 [format "%s: %d cells, %.0f um2, fenced in (%.2f %.2f) to (%.2f %.2f)" \
    $name [llength $members] $area $low_x $low_y $high_x $high_y]
}

fence_context save_context {^u_save_ctx[./]} [expr {$core_lx + $pin_channel}] [expr {$west_face - $pin_channel}]
fence_context restore_context {^u_restore_ctx[./]} [expr {$east_face + $pin_channel}] [expr {$core_ux - $pin_channel}]
