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

# The two PHYs share the west column, 125 um apart from origin to origin.
# That is two and a half bump pitches, so a VSS bump row crosses the supply
# pin middles of one PHY and a VDD row those of the other.
set phy_placement paired
set phy_pair_pitch 125.0

# Clock tree
# Launching registers that may move to an earlier leaf after the tree
set late_launch_moves 4
