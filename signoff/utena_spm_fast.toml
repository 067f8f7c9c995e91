include = ["signoff/utena_spm_fast.limits.toml", "signoff/bumps.toml", "signoff/utena_spm_common.toml",
  "signoff/utena_spm_fast_layout.toml"]

# Targets of the speed grade
# Standard cells without taps, fill and spares, their area with spares, setup
# at SS, hold at FF in both modes, register skew and the power on the
# workload. The static drop is judged in the drop run
# (signoff/utena_spm_fast_drop.toml), and hold buffers, the SLVT share and
# the insertion by the project's metrics.

# Sign-off counts the 462 spare cells (33 groups of 14, from the layout
# settings) among the placed cells, so the goal for 72,000 standard cells
# without taps, fill and spares is 72,000 + 462 = 72,462.
[[goal]]
figure = "placed_cells"
max = 72462

[[goal]]
figure = "cell_area_um2"
max = 11800

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.030

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0087

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0087

[[goal]]
figure = "clock_skew_ns"
max = 0.060

# The PHYs' fixed 42 mW, plus the rest of release 1.2's 100 mW scaled to the
# clock: 42 + 58 x 941 / 889 = 103.4 mW, rounded to 104
[[goal]]
figure = "power_mw"
max = 104
