# Metal-only ECO layout on the base, from the patched sources under build/eco/src

design = "build/eco/design.json"

[files]
synth = "build/eco/synth/utena_spm.v"
def = "build/eco/layout/6_final.def"
gds = "build/eco/layout/6_final.gds"

# ECO-only crossings
# The new snapshot bit is u_registers/core_snapshot[27] in the patched netlist,
# which the common qualified entry names. A spare flop that keeps its own name
# in the ECO layout needs a [[crossing]] entry of its own here.
