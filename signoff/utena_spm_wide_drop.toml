include = ["signoff/utena_spm.limits.toml", "signoff/bumps_wide.toml", "signoff/utena_spm_common.toml",
  "signoff/utena_spm_wide_layout.toml"]

# Drop of the derivative at the specification's condition
# As in the base's drop run (signoff/utena_spm_drop.toml), each SRAM gets 3 mW
# less the lowest SRAM's workload power on top of its own. In run R50 the
# lowest was u_left_bank_4/u_sram_even at 1.5930 mW, so 3 - 1.5930 = 1.4070 mW.

[power]
macro_mw.fakeram7_256x256 = 1.407

[[goal]]
figure = "ir_drop_pct"
max = 1.91
