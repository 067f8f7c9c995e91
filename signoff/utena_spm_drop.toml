include = ["signoff/utena_spm.limits.toml", "signoff/bumps.toml", "signoff/utena_spm_common.toml"]

# Drop at the specification's condition
# The specification's drop budget takes each SRAM at 3 mW, accessed every
# cycle. With gated clocks the workload draws less, so this run adds the
# difference to each SRAM's workload power: 3 mW less the lowest SRAM's figure
# in the main run. The PHY's 30 mA is in its own timing views.

[power]
macro_mw.fakeram7_256x256 = 1.41

[[goal]]
figure = "ir_drop_pct"
max = 1.91
