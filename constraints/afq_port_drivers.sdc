# PORT DRIVERS
# Views handed to the next level are written without this file, because it names a cell of the slow library.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
