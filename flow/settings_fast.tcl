# Layout settings of utena_spm_fast, read after the base's

# Floorplan
# The base's die, 442.8 x 334.8 um. The grade's synthesis is 2.7% larger in
# cell area, which at the floorplan's target utilization would widen the
# core by one 2.16 um step.
set core_size {434.16 326.16}

# Power grid
# M5 straps every 5.4 um instead of 10.8. With the base's grid the bank
# channel of left bank 4, fed through short rows between its two SRAMs,
# dropped 2.12% of VDD in the grade's whole sign-off and 2.18% in its drop
# run, with the macro taps' clock buffers in it. With twice the straps the
# drop run gave 1.53% of VDD and 1.62% of VSS, both at the PHYs. The M8 and
# M9 mesh and the bumps stay the base's.
set strap_m5_pitch 5.4

# Clock tree
# The grade keeps 60 ps of tree skew. The base's macro taps and late gates,
# which came from the grade, hold its register skew near 36 ps, and its
# timing was closed on that tree.
set clock_max_skew 60

# PHY clock lead
# The lead into a PHY is aimed at 54 ps instead of 68. With the taps the
# tuning overshot the 68 ps aim to 70 to 77 ps, and a pin that needs no hold
# cell then keeps its surplus hold and loses the setup: the right PHY's pop
# came to 11.2 ps of FF hold and -9.9 ps of setup. At 60 and 54 ps every PHY
# input kept a window of 19 ps or more, and 54 ps left fewer cells in SLVT.
set phy_clock_lead 54

# ECO aims
# The grade is held to sign-off's own bars, 0 ps of setup at SS and of hold
# at FF, with no release margin on top. Sign-off read setup up to 3 ps worse
# than the flow (run R31) and FF hold up to 3.2 ps worse (run R28), so the
# last repair aims 12 ps of setup and 4.5 ps of hold, hold padding keeps 8 ps
# of setup, and threshold recovery keeps 14 ps.
set eco_setup_margin 12.0
set eco_setup_keep 8.0
set eco_hold_margin 4.5
set recovery_setup_margin 14.0

# PHY input hold
# Sign-off's bar is 0 ps, and sign-off read the PHY inputs' FF hold up to
# 1.1 ps worse than the flow (run R28), so the ECO keeps 2.5 ps at each
# input and gives the rest of the window to setup.
set phy_input_hold 2.5

# Spares
# The groups are planned 10 um inside the reach. On the grade of the release
# 1.6 RTL two scrubber registers ended 53 um from a spare of each kind after
# the later stages had moved them (run R64), and with 4 um one store
# register still ended 54 um away (run R70).
set spare_plan_margin 10.0

# Census and metrics
# The grade's targets: at most 72,000 standard cells without taps, fill and
# spares, 11,800 um2 of cell area with spares and 3,500 hold buffers. The
# register skew target stays at 60 ps.
set cells_target 72000
set area_target 11800
set hold_buffers_max 3500
