# Base layout, with its spare cells

design = "design.json"

[files]
synth = "build/synth/utena_spm.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"
