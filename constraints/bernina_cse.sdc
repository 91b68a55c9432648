# times in ps, capacitance in fF
source /opt/signoff/sdc.tcl

if {![info exists clk_period]} {
  set clk_period 1176
}
if {![info exists axi_clk_period]} {
  set axi_clk_period 2352
}

# core clock
create_clock -name clk -period $clk_period [get_ports clk]

# axi clock
create_clock -name axi_clk -period $axi_clk_period [get_ports axi_clk]

# margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The divider outside the block places each axi_clk edge within 50 ps of its clk edge at the pins.
# The window is added to the margins between the two clocks only, so that paths from axi_clk to
# axi_clk (the AXI ports among them) do not carry it.
set crossing_window 50
foreach {launch capture} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -setup [expr {35 + $crossing_window}] -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold [expr {8 + $crossing_window}] -from [get_clocks $launch] -to [get_clocks $capture]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# west edge, shader engines
set core_clock [at_mean_arrival clk]
set west_inputs [get_ports -filter "direction == input" se_*]
set west_outputs [get_ports -filter "direction == output" se_*]
set_input_delay {*}$core_clock -max 530 $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max 530 $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs

# east edge, memory fabric
set east_inputs [get_ports -filter "direction == input" mf_*]
set east_outputs [get_ports -filter "direction == output" mf_*]
set_input_delay {*}$core_clock -max 420 $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs
set_output_delay {*}$core_clock -max 420 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# north edge, queue scheduler, interrupt and core reset
set north_inputs [get_ports {qs_gang_valid qs_gang_data* rst_n}]
set north_outputs [get_ports {qs_gang_ready irq}]
set_input_delay {*}$core_clock -max 470 $north_inputs
set_input_delay {*}$core_clock -min 0 $north_inputs
set_output_delay {*}$core_clock -max 470 $north_outputs
set_output_delay {*}$core_clock -min 0 $north_outputs

# north edge, AXI4-Lite and its reset
set axi_clock [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" {s_axi_* axi_rst_n}]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_clock -max 1050 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 1050 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# south edge, scan
# Chain 15 runs on axi_clk and the others on clk, so each scan port takes its chain's clock.
# The flow leaves scan_en free and so times it at the functional period, where its tree to every
# scan flop needs most of the cycle. The scan ports are therefore given a quarter of the period.
set scan_delay [expr {$clk_period / 4}]
set scan_core_inputs [get_ports scan_en]
set scan_core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max $scan_delay $scan_core_inputs
set_input_delay {*}$core_clock -min 0 $scan_core_inputs
set_output_delay {*}$core_clock -max $scan_delay $scan_core_outputs
set_output_delay {*}$core_clock -min 0 $scan_core_outputs
set_input_delay {*}$axi_clock -max $scan_delay [get_ports {scan_in[15]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_clock -max $scan_delay [get_ports {scan_out[15]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[15]}]
