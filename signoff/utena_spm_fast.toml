include = ["signoff/utena_spm_fast.limits.toml", "signoff/bumps.toml", "signoff/utena_spm_common.toml",
  "signoff/utena_spm_fast_layout.toml"]

# Targets of the speed grade
# Standard cells without taps, fill and spares, their area with spares,
# register skew and the power on the workload. The static drop is judged in
# the drop run (signoff/utena_spm_fast_drop.toml), and hold buffers, the SLVT
# share and the insertion by the project's metrics.

# Sign-off counts the grade's spare cells among the placed cells. The spare
# placement, planned 10 um inside the reach, gives the grade's layout 45
# groups of 14, 630 cells (the base has 33), so the goal for 72,000 standard
# cells without taps, fill and spares is 72,000 + 630 = 72,630.
[[goal]]
figure = "placed_cells"
max = 72630

[[goal]]
figure = "cell_area_um2"
max = 11800

# Setup at SS and hold at FF are held to sign-off's own bars, without the
# 30 ps and 8.7 ps margins of release 1.2. At 889 ps the window between setup
# at SS and hold at FF on a PHY input pin is 52 ps narrower than at 941 ps,
# 5.7 to 16.7 ps on the left PHY's pins and -1.5 to 10.7 ps on the right
# PHY's on the released base taken to 889 ps, and 9.7 to 26.5 ps on the
# grade's run R56, so no pin could hold both margins. The worst FF hold in
# both modes is a PHY input, since sign-off times the PHYs in shift too.

[[goal]]
figure = "clock_skew_ns"
max = 0.060

# The PHYs' fixed 42 mW, plus the rest of release 1.2's 100 mW scaled to the
# clock: 42 + 58 x 941 / 889 = 103.4 mW, rounded to 104
[[goal]]
figure = "power_mw"
max = 104
