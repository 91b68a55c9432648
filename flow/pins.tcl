suppress_message PPL 70

source [file join [file dirname [info script]] geometry.tcl]

proc bus_bits {name width {low 0}} {
  set bits {}
  for {set bit $low} {$bit < $low + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc place_edge_pins {names edge layers from to} {
  set tech [ord::get_db_tech]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $position]; set size [list 0.24 $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position]; set size [list 0.24 $width] }
      south { set location [list $position 0]; set size [list $width 0.24] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]]; set size [list $width 0.24] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# stream bits, band by band at the height of their slices
set half_gap [expr {$band_gap_rows * $row_height / 2}]
for {set band 0} {$band < $band_count} {incr band} {
  set low [expr {$band_base + $band * $band_pitch - $half_gap}]
  set high [expr {$low + $band_pitch}]
  set west {}
  set east {}
  foreach save [bus_bits se_sv_data 128 [expr {128 * $band}]] restore [bus_bits se_rs_data 128 [expr {128 * $band}]] {
    lappend west $save $restore
  }
  foreach write [bus_bits mf_wr_data 128 [expr {128 * $band}]] read [bus_bits mf_rd_data 128 [expr {128 * $band}]] {
    lappend east $read $write
  }
  place_edge_pins $west west {M4 M6} $low $high
  place_edge_pins $east east {M4 M6} $low $high
}

# west control, stream tags low and wave commands beside the save lists
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set control_low [expr {$datapath_top + $half_gap}]
set control_high [expr {$control_base + [$bank_master getHeight] / double($dbu) + $pin_channel}]
set west [concat se_sv_valid [bus_bits se_sv_tag 20] se_sv_credit \
  se_rs_valid [bus_bits se_rs_tag 20] se_rs_credit \
  se_sf_valid [bus_bits se_sf_data 32] \
  se_cmd_valid [bus_bits se_cmd_data 64] se_cmd_credit]
place_edge_pins $west west {M4 M6} $control_low $control_high

# east control, request addresses beside the descriptor table
set table_master [[ord::get_db] findMaster fakeram7_64x256]
set control_high [expr {$control_base + [$table_master getHeight] / double($dbu) + $pin_channel}]
set east [concat mf_wr_valid mf_wr_credit mf_rd_valid mf_rd_credit \
  mf_rq_valid [bus_bits mf_rq_addr 48] mf_rq_credit \
  [bus_bits mf_wr_addr 48]]
place_edge_pins $east east {M4 M6} $control_low $control_high

# north, clock at the centre, scheduler west of it and the register port east
set margin 10.8
place_edge_pins clk north M5 [expr {$centre_x - 0.5}] [expr {$centre_x + 0.5}]
set north_west [concat qs_gang_valid qs_gang_ready [bus_bits qs_gang_data 64] rst_n]
place_edge_pins $north_west north M5 [expr {$core_lx + $margin}] [expr {$centre_x - 1.0}]
set north_east [concat axi_clk axi_rst_n \
  s_axi_awvalid s_axi_awready [bus_bits s_axi_awaddr 16] \
  s_axi_wvalid s_axi_wready [bus_bits s_axi_wdata 32] [bus_bits s_axi_wstrb 4] \
  s_axi_bvalid s_axi_bready [bus_bits s_axi_bresp 2] \
  s_axi_arvalid s_axi_arready [bus_bits s_axi_araddr 16] \
  s_axi_rvalid s_axi_rready [bus_bits s_axi_rdata 32] [bus_bits s_axi_rresp 2] irq]
place_edge_pins $north_east north M5 [expr {$centre_x + 1.0}] [expr {$core_ux - $margin}]

# south, scan chain ends in pairs, enable at the centre
set south {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain == 8} {
    lappend south scan_en
  }
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $south south M5 [expr {$core_lx + $margin}] [expr {$core_ux - $margin}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 901 "pins without a place: $unplaced"
}
