include = ["signoff/utena_spm.limits.toml", "signoff/bumps.toml", "signoff/utena_spm_common.toml",
  "signoff/utena_spm_base_layout.toml"]

# Targets of release 1.2, held by the base of release 1.3
# Standard cells without taps and fill, their area, setup at SS, hold at FF in
# both modes, register skew and the power on the workload. The static drop is
# judged in the drop run (signoff/utena_spm_drop.toml), and hold buffers, the
# SLVT share and the insertion by the project's metrics.

# Sign-off counts the 462 spare cells (33 groups of 14, fixed by the layout
# settings) among the placed cells, so the target of 68,500 standard cells
# without taps, fill and spares is 68,500 + 462 here. make census counts the
# cells without spares against 68,500 itself.
[[goal]]
figure = "placed_cells"
max = 68962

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
