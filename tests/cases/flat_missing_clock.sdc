# The cluster's constraints without the core clock, for the flat timing
# check, which must refuse them.
create_clock -name fclk -period 4000 [get_ports fclk]
set_clock_uncertainty -setup 120 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]
