# Layout settings of utena_spm_wide, read after the base's

# Floorplan
# The slot along the sensor edge is at most 280 um high, so the outline is
# 2:1 with two rows of five bank tiles against the north and south edges and
# the engine in the street between them.
set aspect_ratio 0.5
set die_height_max 280.0
set bank_rows 2
set bank_slots 5
set bank_slot_rows {
  {left_bank_0 left_bank_1 left_bank_2 left_bank_3 left_bank_4}
  {right_bank_0 right_bank_1 right_bank_2 right_bank_3 right_bank_4}
}
set bank_row_placement edges

# The two PHYs share the west column, one above the other, centred on the
# core height, 125 um apart from origin to origin. That is two and a half
# bump pitches, so a VSS bump row crosses the supply pin middles of one PHY
# and a VDD row those of the other.
set phy_placement paired
set phy_pair_pitch 125.0

# Power grid
# The drop at a PHY's supply pins is set mostly by how far their middles lie
# from the nearest M8 strap of each rail. The mesh has a VDD and a VSS strap
# every 6 um with 1 um gaps between them, and the PHYs' pin middles stand
# 125.28 um apart, 0.72 um short of a whole number of 3 um gap steps. The M8
# straps move up 0.26 um from the base's offset, so that the pin middles of
# both PHYs lie in a gap, 0.36 um from its centre, where the first routed
# layout had the right PHY's VSS pin middles 1.12 um beyond a strap.
set mesh_m8_offset 2.26

# Clock tree
# Launching registers that may move to an earlier leaf after the tree
set late_launch_moves 4
# The derivative's tree keeps 60 ps of skew. Built to 30 ps, its late-launch
# moves hung a bank register on a tree net 100 ps before the mean, and the
# register skew came to 122.4 ps (run R68); at 60 ps it was 34.5 ps.
set clock_max_skew 60

# Census
# The base's ceiling plus what the patched sources add at synthesis, counted
# alike: 59,392 standard cells against 59,247
set cells_target 68645

# PHY clock lead
# From the tree step to the routed wires the PHY leads fell by 12 to 16 ps
# in both layouts (base 81.7 to 66.0 and 72.2 to 60.0 ps, first routed
# derivative 67.8 to 55.5 and 68.4 to 54.1 ps). The derivative's PHYs came
# out at the aim at the tree step, so their routed leads fell short of the
# 68 ps, and the ECO padded the left PHY's inputs with 134 ps of hold cells.
# The tree step aims 13 ps higher.
set phy_lead_allowance 13

# Scan
# The timer that sign-off runs takes a clock gate's output as 0 whenever its
# enable is 0 and leaves the test enable out. In shift the intake FIFO
# entries' gates have the enable at 0 and the test enable at 1, so the clock
# passes, but that timer holds all 1,280 entries unclocked and times no path
# from them. The first derivative layouts ended chain 0 on an intake entry,
# and sign-off found scan_out[0] unconstrained, so once the tree's leaves
# order the chains, no chain ends on one. The hops into and out of the
# entries stay untimed in sign-off (make scan-timing times them), and the
# packer's entries, which both timers clock in shift, need no exclusion.
set scan_end_excluded {{*/g_entry\[*\].stored*} {*/g_entry\[*\].entry_*}}

# ECO
# A late clock gate moves to the leaf that brings its registers nearest the
# mean register, not to the earliest leaf within reach
set late_gate_to_mean 1

# SRAM clock leads
# A lead short of the 40 ps aim costs about one hold cell for each SRAM input
# left under 30 ps of FF hold on the routed wires (run record of the base's
# hold buffers for release 1.4), so the tree step counts a shortfall three
# times over. On the derivative this took the hold buffers from 2,424 to
# 1,855 and the cells without spares from 68,909 to 68,540.
set sram_lead_short_weight 3.0
