include = ["signoff/utena_spm.limits.toml", "signoff/bumps.toml", "signoff/utena_spm_common.toml",
  "signoff/utena_spm_eco_layout.toml"]

# Drop of the ECO layout at the specification's condition
# Each SRAM gets the same 1.404 mW on top of its workload power as in the
# base's drop run (signoff/utena_spm_drop.toml). The change touches neither
# the SRAMs nor their clock gates. If the ECO's main run shows an SRAM below
# 1.5965 mW, this figure must be raised to 3 mW less that SRAM's power.

[power]
macro_mw.fakeram7_256x256 = 1.404

[[goal]]
figure = "ir_drop_pct"
max = 1.91
