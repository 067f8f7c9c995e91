# Metal-only ECO layout on the base, from the patched sources under build/eco/src

design = "build/eco/design.json"

[files]
synth = "build/eco/synth/utena_spm.v"
def = "build/eco/layout/6_final.def"
gds = "build/eco/layout/6_final.gds"

# Modes
# The change's constraints name its spare flops, so they follow each mode's own.

[[mode]]
name = "func"
sdc = ["constraints/utena_spm_func.sdc", "constraints/utena_spm_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/utena_spm_shift.sdc", "constraints/utena_spm_eco.sdc"]
