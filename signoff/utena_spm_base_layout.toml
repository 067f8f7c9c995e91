# Base layout, with its spare cells, and the source copy under build/eco/src

design = "build/eco/design.json"

[files]
synth = "build/synth/utena_spm.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/utena_spm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/utena_spm_shift.sdc"]
