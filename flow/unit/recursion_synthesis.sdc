source [file join [file dirname [info script]] recursion.sdc]

# SYNTHESIS MARGIN
# Synthesis spends all spare time on area, and its wire estimate came out up
# to 0.5 ns short of the placed loop. It builds with that much more setup
# uncertainty than timing takes.
set_clock_uncertainty -setup 0.8 [get_clocks clk]
