# Loads at the pins for the timing views, with no driving cell

set_load 5.0 [all_outputs]
