# ---------------------------------------------------------------------------
# lk_lane_trial.changes : one-gate trial of the lane's ECO file
# ---------------------------------------------------------------------------
# A spare buffer takes one of the two loads of a window pixel register, so
# that the logic stays the same and only the routing of the ECO is tried.
# The load's line names the net that it leaves.
net     eco_trial_pixel
connect spare_05_buf_2_0             A        u_win_fetch.g_buffer[0].g_row[5].pixels[61]
connect spare_05_buf_2_0             X        eco_trial_pixel
connect _28191_                      B1       eco_trial_pixel u_win_fetch.g_buffer[0].g_row[5].pixels[61]
