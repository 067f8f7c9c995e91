# Speed grade at 1.125 GHz, from the patched sources under build/eco/src in
# the base's outline, with a design file of its own at 889 ps

design = "build/fast/design.json"

[files]
synth = "build/fast/synth/utena_spm.v"
def = "build/fast/layout/6_final.def"
gds = "build/fast/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/utena_spm_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/utena_spm_fast_shift.sdc"]
