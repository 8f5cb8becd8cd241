# Drivers and loads at the engine's pins
#
# Kept apart from the budgets, so that the timing views can be written without the driving cell.

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]
