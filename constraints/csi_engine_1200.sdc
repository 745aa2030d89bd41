# The 1,200 MHz grade's core period in ps. Its mode files source this file; make and the grade's bench read
# the period from here.
set core_period 833.333
