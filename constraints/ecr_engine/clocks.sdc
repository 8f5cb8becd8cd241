# Core clock of the engine, in ps
#
# In shift mode the tester's scan clock reaches the engine through the same port, so the clock
# on port clk is named scan_clk there. $clock_name and $clock_period come from the mode file.

create_clock -name $clock_name -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]
