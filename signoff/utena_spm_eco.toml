include = ["signoff/utena_spm.limits.toml", "signoff/bumps.toml", "signoff/utena_spm_common.toml",
  "signoff/utena_spm_eco_layout.toml"]

# Metal-only change on the base

[frozen]
start = "build/layout/6_final.def"
keep = ["ports", "base_layers", "pins", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the change rewires spare cells on M1 to M7 and leaves the power grid, which alone uses M8, M9, V7 and V8, as laid in the base"

# Targets of the change
# No cell may be added, removed, moved or resized, and the figures of the
# base hold. Setup in shift mode is bounded too, since rewired spares may
# lengthen the scan paths.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Sign-off counts the 462 spare cells (33 groups of 14, fixed by the layout
# settings) among the placed cells, so the target of 68,500 standard cells
# without taps, fill and spares is 68,500 + 462 here. make census counts the
# cells without spares against 68,500 itself.
[[goal]]
figure = "placed_cells"
max = 68962

[[goal]]
figure = "cell_area_um2"
max = 11200

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.030

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.030

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0087

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0087

[[goal]]
figure = "power_mw"
max = 100
