include = ["signoff/utena_spm.limits.toml", "signoff/bumps.toml", "signoff/utena_spm_common.toml",
  "signoff/utena_spm_base_layout.toml"]

# Drop at the specification's condition
# The specification's drop budget takes each SRAM at 3 mW, accessed every
# cycle. With gated clocks the workload draws less, so this run adds the
# difference to each SRAM's workload power: 3 mW less the lowest SRAM's figure
# in the main run. In run R32 the lowest was u_left_bank_2/u_sram_even at
# 1.5965 mW, so 3 - 1.5965 = 1.4035 mW, rounded up to 1.404 mW. The PHY's
# 30 mA is in its own timing views.

[power]
macro_mw.fakeram7_256x256 = 1.404

[[goal]]
figure = "ir_drop_pct"
max = 1.91
