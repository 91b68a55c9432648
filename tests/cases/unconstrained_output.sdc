source [file join [file dirname [info script]] ../../constraints/bernina_cse.sdc]

# the interrupt output loses its budget
unset_output_delay -clock clk [get_ports irq]
