# The core clock's period in ps, which also bounds the crossings and the reset inputs. The 1,120 MHz grade
# takes this default; another grade's own constraints set core_period and then source the mode's file.
if {![info exists core_period]} {
    set core_period 892.857
}
