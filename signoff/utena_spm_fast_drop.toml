include = ["signoff/utena_spm_fast.limits.toml", "signoff/bumps.toml", "signoff/utena_spm_common.toml",
  "signoff/utena_spm_fast_layout.toml"]

# Drop of the speed grade at the specification's condition, scaled to its clock
# The specification's drop budget takes each SRAM at 3 mW at 941 ps, accessed
# every cycle, which is 3 x 941 / 889 = 3.18 mW at 889 ps. As in the base's
# drop run (signoff/utena_spm_drop.toml), each SRAM gets that less the lowest
# SRAM's workload power on top of its own. In the grade's run R56 the lowest
# was u_left_bank_2/u_sram_even at 1.6784 mW, and 1.6785 mW on the layout of
# run R60, so 3.18 - 1.6784 = 1.5016 mW, rounded up to 1.502 mW.

[power]
macro_mw.fakeram7_256x256 = 1.502

[[goal]]
figure = "ir_drop_pct"
max = 2.0
