# The 1,200 MHz grade in the func mode: its core period, then the func mode's constraints, which take it.
source [file join [file dirname [info script]] csi_engine_1200.sdc]
source [file join [file dirname [info script]] csi_engine_func.sdc]
