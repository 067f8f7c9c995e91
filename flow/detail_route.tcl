source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_corners 5_1_global_route.odb
file mkdir $report_dir

set_propagated_clock [all_clocks]

# Routing layers
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer

# PHY halo keep-outs
# The sign-off checker prices the halo's obstructions at their full width, so
# any wire beside them needs the wide-metal spacing, 72 nm on M4 to M6. The
# floorplan leaves one pitch on each side of a pin's channel through the
# halo; here each channel is widened to that spacing.
#
# On the rail layers the halo's top edge lies 1 nm above a rail, so its
# corner falls in the end-of-line keep-out of that rail's end at the first
# site beside the halo. There the halo's top and bottom are pulled back to
# the middle of a row, clear of every rail.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_middle [expr {[[$block getCoreArea] yMin] + $row_height / 2}]
set halo [ord::microns_to_dbu $phy_halo]
set halo_edges {}
set channels {}
foreach inst [block_macros $phy_master] {
  set box [$inst getBBox]
  lappend halo_edges [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set side [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? [$box xMin] : [$box xMax]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        dict lappend channels [[$shape getTechLayer] getName] [list $side [$pin yMin] [$pin yMax]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[$obstruction getInstance] ne "NULL"} {
    continue
  }
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {[dict exists $channels [$layer getName]]} {
    set spacing [$layer getSpacing [expr {min([$box getDX], [$box getDY])}]]
    foreach channel [dict get $channels [$layer getName]] {
      lassign $channel side pin_y0 pin_y1
      if {[$box xMax] != $side && [$box xMin] != $side} {
        continue
      }
      if {$y1 <= $pin_y0 && $y1 > $pin_y0 - $spacing} {
        set y1 [expr {$pin_y0 - $spacing}]
      }
      if {$y0 >= $pin_y1 && $y0 < $pin_y1 + $spacing} {
        set y0 [expr {$pin_y1 + $spacing}]
      }
    }
  }
  if {[$layer getName] in {M1 M2}} {
    if {$y0 in $halo_edges} {
      set y0 [expr {$row_middle + $row_height * int(ceil(double($y0 - $row_middle) / $row_height))}]
    }
    if {$y1 in $halo_edges} {
      set y1 [expr {$row_middle + $row_height * int(floor(double($y1 - $row_middle) / $row_height))}]
    }
  }
  if {$y0 != [$box yMin] || $y1 != [$box yMax]} {
    set x0 [$box xMin]
    set x1 [$box xMax]
    odb::dbObstruction_destroy $obstruction
    if {$y1 > $y0} {
      set obstruction [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
      $obstruction setExceptPGNetsObstruction
    }
  }
}

# Detailed route
# The ASAP7 technology LEF carries no antenna rules, so there is no antenna
# repair ahead of this step.
detailed_route -output_drc $report_dir/route_drc.rpt \
  -bottom_routing_layer $signal_min_layer -top_routing_layer $signal_max_layer \
  -verbose 1

# Routed database
write_db $layout_dir/5_2_route.odb
