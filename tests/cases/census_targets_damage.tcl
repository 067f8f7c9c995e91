# Damage to the final database, in memory, so that the census is over both
# of its release targets
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cells and area as the census counts them against the targets
set counted 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in [concat [list $tap_master] $fill_masters]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![is_spare [$inst getName]]} {
    incr counted
  }
}

# Unplaced port buffers until both figures are over, and ten more
set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set added 0
while {$counted <= $cells_target + 10 || $area <= $area_target + 10 * $buffer_area} {
  odb::dbInst_create $block $buffer input[expr {900000 + $added}]
  incr added
  incr counted
  set area [expr {$area + $buffer_area}]
  if {$added > 100000} {
    error "the damage added $added buffers and is still within the targets"
  }
}
puts "census damage: $added port buffers added"
