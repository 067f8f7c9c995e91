source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
read_physical
read_libraries
read_verilog $netlist
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock gates at full drive
foreach macro [block_macros $sram_master] {
  [$block findInst [sram_gate_name $macro]] swapMaster [[ord::get_db] findMaster $sram_gate_cell]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step {direction nearest}} {
  set steps [expr {double($value) / $step}]
  switch $direction {
    up { set steps [expr {ceil($steps - 1e-6)}] }
    down { set steps [expr {floor($steps + 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {$steps * $step}]
}

# Outline from the synthesized area
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($macro_area + $cell_area) / $target_utilization}]

# Macros and rows share a 2.16 um vertical step, which puts the SRAM pins on
# the M4 tracks and every macro edge on a row boundary.
set floorplan_step 2.16

set sram [[ord::get_db] findMaster $sram_master]
set phy [[ord::get_db] findMaster $phy_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set phy_width [um [$phy getWidth]]
set phy_height [um [$phy getHeight]]

set tile_width [expr {2 * $sram_width + $channel_width}]
set phy_column [expr {2 * $phy_halo + $phy_width + $intake_width}]
set grid_width [expr {$bank_slots * $tile_width}]
set grid_height [expr {$bank_rows * $sram_height}]

set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set needed_width [expr {$phy_column + $grid_width}]
switch $phy_placement {
  corners { set phy_column_height [expr {2 * ($phy_height + 2 * $phy_halo)}] }
  paired { set phy_column_height [expr {$phy_pair_pitch + $phy_height + 2 * $phy_halo}] }
  default { error "unknown PHY placement $phy_placement" }
}
set needed_height [expr {max($grid_height + 4 * $floorplan_step, $phy_column_height)}]
set needed_width [expr {max($needed_width, $needed_height / $aspect_ratio)}]
if {$core_width < $needed_width} {
  puts "Core width [format %.1f $core_width] um is too small for the tile grid, widened to [format %.1f $needed_width] um"
  set core_width $needed_width
}
set core_width [snap $core_width $floorplan_step up]
set core_height [snap [expr {$core_width * $aspect_ratio}] $floorplan_step up]

# A layout that keeps another's die names that die's core size, which must
# hold the tile grid
if {[info exists core_size]} {
  lassign $core_size core_width core_height
  if {$core_width < $needed_width || $core_height < $needed_height} {
    error "core size $core_size is too small for the tile grid"
  }
}
if {[info exists die_height_max] && $core_height + 2 * $core_margin > $die_height_max} {
  error "die height [format %.2f [expr {$core_height + 2 * $core_margin}]] um is above the slot's $die_height_max um"
}

puts [format "Macro area %.0f um2, cell area %.0f um2, core %.1f x %.1f um (%.1f%% utilization)" \
  $macro_area $cell_area $core_width $core_height \
  [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# Macro orientation from pin sides
proc signal_pin_side {master} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count < [$master getWidth] / 2.0 ? "west" : "east"}]
}

if {[signal_pin_side $sram] eq "west"} {
  set west_orient MY
  set east_orient R0
} else {
  set west_orient R0
  set east_orient MY
}

set bank_macros {}
foreach inst [block_macros $sram_master] {
  set bank [bank_of [$inst getName]]
  if {$bank eq ""} {
    error "SRAM [plain_name [$inst getName]] belongs to no bank"
  }
  lassign $bank side index half
  dict set bank_macros ${side}_bank_$index $half $inst
}
if {[dict size $bank_macros] != 10} {
  error "found [dict size $bank_macros] banks of two SRAMs, 10 expected"
}

# The instance halo is what cut_rows and tapcell keep the rows away from.
proc place_at {inst x y orient halo_x halo_y} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set x [ord::microns_to_dbu $halo_x]
  set y [ord::microns_to_dbu $halo_y]
  odb::dbBox_create $inst $x $y $x $y
}

# Bank tile grid
# Rows are centred in equal bands of the core height, or stand against the
# north and south edges with a street between them.
set band_height [expr {$core_height / $bank_rows}]
set grid_x0 [expr {$core_x1 - $grid_width}]
set row 0
set row_bottoms {}
foreach row_banks $bank_slot_rows {
  switch $bank_row_placement {
    bands {
      set band_top [expr {$core_y1 - $row * $band_height}]
      set y [snap [expr {$band_top - ($band_height + $sram_height) / 2.0}] $floorplan_step]
    }
    edges {
      set y [expr {$row == 0 ? [snap [expr {$core_y1 - $sram_height}] $floorplan_step down] : $core_y0}]
    }
    default { error "unknown bank row placement $bank_row_placement" }
  }
  lappend row_bottoms $y
  set slot 0
  foreach bank $row_banks {
    set slot_x [expr {$grid_x0 + $slot * $tile_width}]
    incr slot
    if {$bank eq ""} {
      continue
    }
    set west_x [snap $slot_x $site_width up]
    set east_x [snap [expr {$slot_x + $tile_width - $sram_width - $macro_spacing}] $site_width down]
    place_at [dict get $bank_macros $bank even] $west_x $y $west_orient $sram_halo_x $sram_halo_y
    place_at [dict get $bank_macros $bank odd] $east_x $y $east_orient $sram_halo_x $sram_halo_y
  }
  incr row
}
# The engine's band: the middle row of three, or the street between two
if {$bank_row_placement eq "bands"} {
  set middle_row_y0 [expr {$core_y1 - 2 * $band_height}]
  set middle_row_y1 [expr {$core_y1 - $band_height}]
} else {
  set middle_row_y0 [expr {[lindex $row_bottoms end] + $sram_height}]
  set middle_row_y1 [lindex $row_bottoms 0]
}

# PHYs on the west edge
proc lane_pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match lane_* [$bterm getName]]} {
        set box [[$iterm getMTerm] getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "[$inst getName] has no lane pins"
  }
  return [expr {$sum / $count < [[$inst getMaster] getWidth] / 2.0 ? "west" : "east"}]
}

# Paired PHYs are centred on the core height, one pair pitch apart, so that
# the bump array can stand a row of one rail over each PHY's supply pins.
set phy_x [snap [expr {$core_x0 + $phy_halo}] $site_width up]
if {$phy_placement eq "corners"} {
  set phy_left_y [snap [expr {$core_y1 - $phy_halo - $phy_height}] $floorplan_step down]
  set phy_right_y [snap [expr {$core_y0 + $phy_halo}] $floorplan_step up]
} else {
  set phy_right_y [snap [expr {($core_y0 + $core_y1 - $phy_pair_pitch - $phy_height) / 2.0}] $floorplan_step]
  set phy_left_y [expr {$phy_right_y + [snap $phy_pair_pitch $floorplan_step]}]
}
foreach {name y} [list u_phy_left $phy_left_y u_phy_right $phy_right_y] {
  set inst [$block findInst $name]
  set orient [expr {[lane_pin_side $inst] eq "west" ? "R0" : "MY"}]
  place_at $inst $phy_x $y $orient $phy_halo $phy_halo
}

check_macros

# PHY keep-out
# The PHY halo is a hard placement blockage, and a routing blockage on every
# signal layer with gaps only where the PHY's own pins leave through it.
proc pin_gaps {inst layer edge} {
  set gaps {}
  set box [$inst getBBox]
  set pitch [$layer getPitch]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $layer ni [pin_layers $iterm]} {
      continue
    }
    set pin_box [$iterm getBBox]
    switch $edge {
      west { set on_edge [expr {[$pin_box xMin] - [$box xMin] < $pitch}] }
      east { set on_edge [expr {[$box xMax] - [$pin_box xMax] < $pitch}] }
      south { set on_edge [expr {[$pin_box yMin] - [$box yMin] < $pitch}] }
      north { set on_edge [expr {[$box yMax] - [$pin_box yMax] < $pitch}] }
    }
    if {!$on_edge} {
      continue
    }
    if {$edge in {west east}} {
      lappend gaps [list [expr {[$pin_box yMin] - $pitch}] [expr {[$pin_box yMax] + $pitch}]]
    } else {
      lappend gaps [list [expr {[$pin_box xMin] - $pitch}] [expr {[$pin_box xMax] + $pitch}]]
    }
  }
  return [lsort -integer -index 0 $gaps]
}

proc pin_layers {iterm} {
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend layers [$shape getTechLayer]
    }
  }
  return [lsort -unique $layers]
}

proc block_strip {layer x0 y0 x1 y1 along gaps} {
  if {$along eq "y"} {
    set start $y0
    set stop $y1
  } else {
    set start $x0
    set stop $x1
  }
  foreach gap [concat $gaps [list [list $stop $stop]]] {
    lassign $gap gap_start gap_stop
    if {$gap_start > $start} {
      if {$along eq "y"} {
        set obstruction [odb::dbObstruction_create $::block $layer $x0 $start $x1 $gap_start]
      } else {
        set obstruction [odb::dbObstruction_create $::block $layer $start $y0 $gap_start $y1]
      }
      $obstruction setExceptPGNetsObstruction
    }
    set start [expr {max($start, $gap_stop)}]
  }
}

set halo [ord::microns_to_dbu $phy_halo]
set signal_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 &&
      [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $signal_max_layer] getRoutingLevel]} {
    lappend signal_layers $layer
  }
}
foreach inst [block_macros $phy_master] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  create_blockage -region [list [um $x0] [um $y0] [um $x1] [um $y1]]
  foreach layer $signal_layers {
    block_strip $layer $x0 $y0 [$box xMin] $y1 y [pin_gaps $inst $layer west]
    block_strip $layer [$box xMax] $y0 $x1 $y1 y [pin_gaps $inst $layer east]
    block_strip $layer [$box xMin] $y0 [$box xMax] [$box yMin] x [pin_gaps $inst $layer south]
    block_strip $layer [$box xMin] [$box yMax] [$box xMax] $y1 x [pin_gaps $inst $layer north]
    set has_pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && $layer in [pin_layers $iterm]} {
        set has_pins 1
      }
    }
    if {!$has_pins} {
      set obstruction [odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $obstruction setExceptPGNetsObstruction
    }
  }
}

# Fences
# The intake registers are fenced into the strip just east of their PHY halo,
# so the PHY port registers sit next to the PHY pins, and the packer registers
# into a strip against the east edge beside the AXI pins. The placer keeps the
# logic between them free.
proc fence {name pattern x0 y0 x1 y1} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name [$inst getName]]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "Fence $name holds $members instances"
}

# Where the halos of paired PHYs overlap, the two intake strips meet halfway
# between the PHYs.
set grid_edge [ord::microns_to_dbu [expr {$grid_x0 - $sram_halo_x}]]
set left_box [[$block findInst u_phy_left] getBBox]
set right_box [[$block findInst u_phy_right] getBBox]
set left_bottom [expr {[$left_box yMin] - $halo}]
set right_top [expr {[$right_box yMax] + $halo}]
if {$right_top > $left_bottom} {
  set left_bottom [expr {([$left_box yMin] + [$right_box yMax]) / 2}]
  set right_top $left_bottom
}
fence intake_left u_intake_left/* [expr {[$left_box xMax] + $halo}] $left_bottom \
  $grid_edge [expr {[$left_box yMax] + $halo}]
fence intake_right u_intake_right/* [expr {[$right_box xMax] + $halo}] [expr {[$right_box yMin] - $halo}] \
  $grid_edge $right_top
fence packer u_packer/* [ord::microns_to_dbu [expr {$core_x1 - $packer_width}]] \
  [ord::microns_to_dbu $middle_row_y0] [ord::microns_to_dbu $core_x1] [ord::microns_to_dbu $middle_row_y1]

# Rows, cut around the macros
cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y -row_min_width $row_min_width
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y -row_min_width $row_min_width

# Pins
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

foreach bterm [$block getBTerms] {
  if {![string match lane_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set pin_box [$iterm getBBox]
    set layer [lindex [pin_layers $iterm] 0]
    set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set pin_size [list [um [expr {[$pin_box xMax] - [$pin_box xMin]}]] [um [expr {[$pin_box yMax] - [$pin_box yMin]}]]]
    place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list 0 $y] \
      -pin_size $pin_size -force_to_die_boundary
  }
}

set core_center [expr {($core_x0 + $core_x1) / 2.0}]
place_pin -pin_name $core_clock -layer $pin_layer_vertical -location [list $core_center $die_y1] \
  -pin_size {0.024 0.192} -force_to_die_boundary

set_io_pin_constraint -pin_names [get_ports m_axis_*] \
  -region right:$middle_row_y0-$middle_row_y1
set ring_x0 [expr {$core_center - $ring_pin_span / 2}]
set ring_x1 [expr {$core_center + $ring_pin_span / 2}]
set_io_pin_constraint \
  -pin_names [get_ports [list ring_* core_rst_n $scan_enable_port $test_mode_port \
    "scan_in\[$ring_chain\]" "scan_out\[$ring_chain\]"]] \
  -region bottom:$ring_x0-$ring_x1
set slice [expr {$core_width / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set x0 [expr {$core_x0 + $chain * $slice}]
  set_io_pin_constraint -pin_names [get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]] \
    -region bottom:$x0-[expr {$x0 + $slice}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_db $layout_dir/2_floorplan.odb
