# The 1,200 MHz grade in the shift mode: its core period, then the shift mode's constraints, which take it.
source [file join [file dirname [info script]] csi_engine_1200.sdc]
source [file join [file dirname [info script]] csi_engine_shift.sdc]
