# times in ps

# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name axi_clk -period 2352 [get_ports axi_clk]
set_propagated_clock [all_clocks]

# functional mode
set_case_analysis 0 [get_ports scan_en]

# The ports get no driving cell, input transition or load here. write_timing_model builds every
# arc of the model from this session's arrivals, so a driver on a clock port or a load on an output
# would be counted into the arcs and then again by the die, which times its own driver and wire.
