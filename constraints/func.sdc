source [file join [file dirname [info script]] bernina_cse.sdc]

# Functional mode holds the scan enable low, so every scan flop captures its data input.
set_case_analysis 0 [get_ports scan_en]
