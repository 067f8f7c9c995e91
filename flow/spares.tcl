source [file join [file dirname [info script]] settings.tcl]

open_stage 3_stitch.odb
file mkdir $report_dir

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Group size
set group_cells {}
set cluster_width 0
foreach {kind master count} $spare_kinds {
  if {[$db findMaster $master] eq "NULL"} {
    error "spare master $master is not in the libraries"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells ${kind}_$index $master
    incr cluster_width [[$db findMaster $master] getWidth]
  }
}
lappend group_cells tie $spare_tie_master
incr cluster_width [[$db findMaster $spare_tie_master] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
# Two rows, with a few sites to spare for the taps between them
set cluster_rows 2
set cluster_width [expr {$cluster_width / $cluster_rows + 8 * $site_width}]

# Plan for the site search
# Registers after global placement, the rows, and every macro, halo and
# placement blockage as an obstacle, widened by a micron so that no group
# touches a keep-out edge.
set plan_file $report_dir/spare_plan.txt
set plan [open $plan_file w]
puts $plan "reach [expr {$spare_reach - $spare_plan_margin}]"
puts $plan "cluster_width [um $cluster_width]"
puts $plan "cluster_height [um [expr {$cluster_rows * $row_height}]]"
puts $plan "step 4.0"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $plan "row [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
set margin [expr {1.0 * $dbu}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq $phy_master} {
      set halo_x [expr {$phy_halo * $dbu}]
      set halo_y $halo_x
    } else {
      set halo_x [expr {$sram_halo_x * $dbu}]
      set halo_y [expr {$sram_halo_y * $dbu}]
    }
    set box [$inst getBBox]
    puts $plan "obstacle [um [expr {[$box xMin] - $halo_x - $margin}]] [um [expr {[$box yMin] - $halo_y - $margin}]] \
      [um [expr {[$box xMax] + $halo_x + $margin}]] [um [expr {[$box yMax] + $halo_y + $margin}]]"
  } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    set box [$inst getBBox]
    puts $plan "register [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $plan "obstacle [um [expr {[$box xMin] - $margin}]] [um [expr {[$box yMin] - $margin}]] \
    [um [expr {[$box xMax] + $margin}]] [um [expr {[$box yMax] + $margin}]]"
}
close $plan

set sites_file $report_dir/spare_sites.txt
puts [exec python3 [file join [file dirname [info script]] .. scripts spare_sites.py] $plan_file $sites_file]

# Fixed cells by row, which the groups pack around
set fixed_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}

proc row_at {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
      return $row
    }
  }
  error "no row at [um $x] [um $y]"
}

# First free x at or after x in a row, for a cell of the given width
proc free_x {row x width} {
  set box [$row getBBox]
  lassign [$row getOrigin] origin_x origin_y
  set x [expr {$origin_x + (($x - $origin_x + $::site_width - 1) / $::site_width) * $::site_width}]
  set taken {}
  if {[dict exists $::fixed_by_row [$box yMin]]} {
    set taken [dict get $::fixed_by_row [$box yMin]]
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $taken {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set x [expr {$origin_x + (($x1 - $origin_x + $::site_width - 1) / $::site_width) * $::site_width}]
        set moved 1
      }
    }
  }
  if {$x + $width > [$box xMax]} {
    error "spare group runs past the end of the row at [um $x] [um [$box yMin]]"
  }
  return $x
}

# Groups
set group 0
set spare_count 0
set sites [split [string trim [read [set file [open $sites_file]]]] "\n"]
close $file
foreach site $sites {
  lassign $site site_x site_y
  set x0 [expr {round($site_x * $dbu)}]
  set y0 [expr {round($site_y * $dbu)}]
  set name [format "%sg%02d" $spare_prefix $group]

  set tie_net [odb::dbNet_create $block ${name}_low]

  set rows [list [row_at $x0 $y0] [row_at $x0 [expr {$y0 + $row_height}]]]
  set row_index 0
  set x $x0
  set row_filled 0
  set half [expr {($cluster_width - 8 * $site_width)}]
  foreach {cell master} $group_cells {
    set master_object [$db findMaster $master]
    set width [$master_object getWidth]
    if {$row_index == 0 && $row_filled + $width > $half} {
      set row_index 1
      set x $x0
    }
    set row [lindex $rows $row_index]
    set x [free_x $row $x $width]
    set inst [odb::dbInst_create $block $master_object ${name}_$cell]
    lassign [$row getOrigin] origin_x origin_y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $origin_y
    $inst setPlacementStatus LOCKED
    dict lappend fixed_by_row [[$row getBBox] yMin] [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
    incr row_filled $width

    foreach iterm [$inst getITerms] {
      if {($cell eq "tie" && [$iterm isOutputSignal]) || ($cell ne "tie" && [$iterm isInputSignal])} {
        $iterm connect $tie_net
      }
    }
    # The tree builder stops on a flop that it may not touch, so the flops
    # carry no flag. Their clock is tied, so no clock step sees them.
    if {![string match flop_* $cell]} {
      $inst setDoNotTouch 1
    }
    incr spare_count
  }
  $tie_net setDoNotTouch 1
  incr group
}
puts "Spare groups: $group, spare cells: $spare_count"

global_connect

write_db $layout_dir/3_spares.odb
