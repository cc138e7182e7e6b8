# ==============================================================================
# drive.sdc             Lane input drivers
# ==============================================================================

# Kept apart from the other files because the lane's timing views are written
# without it: the abstract writer would add this cell to every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
