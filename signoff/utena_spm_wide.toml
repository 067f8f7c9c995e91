include = ["signoff/utena_spm.limits.toml", "signoff/bumps_wide.toml", "signoff/utena_spm_common.toml",
  "signoff/utena_spm_wide_layout.toml"]

# Targets of the derivative
# Standard cells without taps, fill and spares, their area, setup at SS, hold
# at FF in both modes, register skew and the power on the workload, as for
# the base. The static drop is judged in the drop run
# (signoff/utena_spm_wide_drop.toml), and hold buffers, the SLVT share and the
# insertion by the project's metrics.

# The cell target is the base's 68,500 plus what the patched sources add at
# synthesis, counted alike: 59,392 standard cells against the base's 59,247,
# so 68,500 + 145 = 68,645. Sign-off counts the 462 spare cells (33 groups of
# 14, from the layout settings) among the placed cells, so the goal here is
# 68,645 + 462 = 69,107.
[[goal]]
figure = "placed_cells"
max = 69107

[[goal]]
figure = "cell_area_um2"
max = 11200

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

[[goal]]
figure = "power_mw"
max = 100
