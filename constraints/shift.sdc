# both clocks come from the tester at 100 MHz
set clk_period 10000
set axi_clk_period 10000

source [file join [file dirname [info script]] bernina_cse.sdc]

# Shift mode holds the scan enable high, so every scan flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]
