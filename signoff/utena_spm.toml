include = "signoff/utena_spm.limits.toml"
design = "design.json"

[files]
synth = "build/synth/utena_spm.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/utena_spm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/utena_spm_shift.sdc"]

# Macros

[[macro]]
name = "fakeram7_256x256"
model = ["views/fakeram7_256x256_model.sv"]

[[macro]]
name = "slink_phy"
lef = "views/slink_phy.lef"
lib = { slow = "views/slink_phy_ss.lib", typical = "views/slink_phy_tt.lib", fast = "views/slink_phy_ff.lib" }
model = ["views/slink_phy_model.sv"]

# Lane pins go straight to the PHYs

[[timing.analog_port]]
name = ["lane_left_*", "lane_right_*"]
reason = "differential sensor lanes end at the PHY lane pins and carry no digital timing"
