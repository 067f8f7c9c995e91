include = ["signoff/utena_spm.limits.toml", "signoff/bumps_wide.toml", "signoff/utena_spm_common.toml",
  "signoff/utena_spm_wide_layout.toml"]

# Drop of the derivative at the specification's condition
# Each SRAM gets the same 1.404 mW on top of its workload power as in the
# base's drop run (signoff/utena_spm_drop.toml). If the derivative's main run
# shows an SRAM below 1.5965 mW, this figure must be raised to 3 mW less that
# SRAM's power.

[power]
macro_mw.fakeram7_256x256 = 1.404

[[goal]]
figure = "ir_drop_pct"
max = 1.91
