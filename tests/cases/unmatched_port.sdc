source [file join [file dirname [info script]] ../../constraints/bernina_cse.sdc]

# a load on a port that the block does not have
set_load 4 [get_ports irq_out]
