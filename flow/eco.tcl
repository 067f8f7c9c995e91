source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_corners 5_2_route.odb
file mkdir $report_dir

set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set block [ord::get_db_block]

# Misses against the flow's constraints and the ECO's margins
proc misses {} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  return [dict create \
    setup [format %.1f $setup] \
    hold [format %.1f $hold] \
    setup_ends [sta::endpoint_violation_count max] \
    hold_ends [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

proc needs_repair {found} {
  return [expr {[dict get $found setup] < $::eco_setup_margin || [dict get $found hold] < $::eco_hold_margin ||
    [dict get $found slew] > 0 || [dict get $found capacitance] > 0 || [dict get $found fanout] > 0}]
}

# Each net with its pins, their cells' masters and places
proc net_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getOrigin]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc slvt_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

extract_routed $layout_dir/5_2_route.spef
set before [misses]
report_corners eco_before

set cells_before [llength [$block getInsts]]
set rerouted 0
if {![needs_repair $before]} {
  puts "ECO: nothing to repair"
} else {
  # Repair on the extracted wires
  # Cells that the repair leaves as they are stay locked while the new and
  # resized cells are legalized, so that only their own nets need new wires.
  set old_signatures [net_signatures]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  # PHY lead trim
  # A PHY's window between setup into it at SS and hold at FF is about 35 ps
  # wide before the ECO, and the lead set on placement estimates lands a few
  # ps off where hold is met. On the extracted wires, each PHY's clock buffer
  # takes the size that meets the hold margin with the most setup, because
  # the setup repair below can still gain setup on these paths and the hold
  # repair does not pad them.
  foreach phy [block_macros $phy_master] {
    set name [plain_name [$phy getName]]
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/clk]] -filter "direction == output"]]
    set inputs [get_pins "$name/pop $name/lane_ctrl*"]
    set best {}
    foreach cell $phy_trim_buffers {
      replace_cell $buffer $cell
      set setup 1e9
      set hold 1e9
      foreach pin $inputs {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
      }
      set score [expr {$hold >= $phy_trim_hold ? $setup : $hold - 1000.0}]
      puts [format "PHY %s with %s: setup %.1f ps, hold %.1f ps" $name $cell $setup $hold]
      if {$best eq "" || $score > [lindex $best 1]} {
        set best [list $cell $score $setup $hold]
      }
    }
    replace_cell $buffer [lindex $best 0]
    puts [format "PHY %s clock buffer %s: setup %.1f ps, hold %.1f ps at its inputs" $name {*}[lreplace $best 1 1]]
  }

  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_keep

  # SRAM input hold
  # Sign-off read the left bank 1 SRAM clocked 10 ps later at FF than the
  # flow did on run R29, so an SRAM input kept 7.9 ps of hold where the flow
  # saw 17.9. The SRAM clock pins take 7.5 ps more hold uncertainty for one
  # more round of hold repair, which pads the SRAM inputs that the flow reads
  # under 20 ps and may not take setup below the ECO's setup margin. With
  # 10 ps (run R30) the round added 420 buffers and the block 54 cells over
  # the 68,000 of the release.
  set sram_clock_pins [get_pins [macro_clock_pins $sram_master]]
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_allowance}] $sram_clock_pins
  repair_hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
  unset_clock_uncertainty -hold $sram_clock_pins

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $detail_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed lose their old wires
  set new_signatures [net_signatures]
  dict for {name pins} $new_signatures {
    if {[dict exists $old_signatures $name] && [dict get $old_signatures $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -end_incremental

  # Detailed route of the changed nets
  detailed_route -output_drc $report_dir/eco_drc.rpt \
    -bottom_routing_layer $signal_min_layer -top_routing_layer $signal_max_layer \
    -verbose 1
  drt::check_drc -output_file $report_dir/eco_check_drc.rpt
  extract_routed $layout_dir/5_3_eco.spef
}

# Threshold recovery
# SLVT cells whose every path keeps the recovery margin plus a step go back
# to their LVT twins, first with a wide step and then narrower ones. The cells
# of a round that now lie on a path under the margin go back to SLVT, and the
# whole round does if the worst setup fell. Paths under the margin are left as
# the ECO made them. The twins share one footprint and pin layout, so no wire
# changes.
proc cell_slack {name} {
  set slack 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack]} {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  return $slack
}

set slvt_before [slvt_count]
set setup_before [sta::worst_slack -max]
foreach step $recovery_steps {
  set swapped {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set twin [regsub {_SL$} $master _L]
    if {$twin eq $master || [[ord::get_db] findMaster $twin] eq "NULL"} {
      continue
    }
    if {[cell_slack [$inst getName]] > $recovery_setup_margin + $step} {
      lappend swapped [list [$inst getName] $master $twin]
    }
  }
  foreach entry $swapped {
    lassign $entry name master twin
    replace_cell $name $twin
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    set kept {}
    foreach entry $swapped {
      lassign $entry name master twin
      if {[cell_slack $name] < $recovery_setup_margin} {
        replace_cell $name $master
      } else {
        lappend kept $entry
      }
    }
    if {[llength $kept] == [llength $swapped]} {
      break
    }
    set swapped $kept
  }
  if {[sta::worst_slack -max] < $setup_before} {
    foreach entry $swapped {
      lassign $entry name master twin
      replace_cell $name $master
    }
    set swapped {}
  }
  puts [format "Threshold recovery, step %.0f ps: %d cells to LVT" $step [llength $swapped]]
}
if {[sta::worst_slack -max] < $setup_before} {
  error "threshold recovery took setup from $setup_before to [sta::worst_slack -max] ps"
}
set slvt_after [slvt_count]
set after [misses]
set added [expr {[llength [$block getInsts]] - $cells_before}]

write_report eco {
  puts [format "%-22s %10s %10s" figure before after]
  foreach figure {setup hold setup_ends hold_ends slew capacitance fanout} {
    puts [format "%-22s %10s %10s" $figure [dict get $before $figure] [dict get $after $figure]]
  }
  puts "setup margin $eco_setup_margin ps, hold margin $eco_hold_margin ps, setup kept by hold repair $eco_setup_keep ps"
  puts "cells added $added, nets rerouted $rerouted"
  puts "SLVT cells $slvt_before before recovery, $slvt_after after, setup margin $recovery_setup_margin ps"
}
report_corners eco

# Router violations after the ECO
# The check writes nothing on a clean layout, so any line in its report fails
# the stage.
if {$rerouted > 0} {
  if {![file exists $report_dir/eco_check_drc.rpt]} {
    error "no router check report after the ECO"
  }
  if {[file size $report_dir/eco_check_drc.rpt] > 0} {
    error "router violations after the ECO, see $report_dir/eco_check_drc.rpt"
  }
}

write_db $layout_dir/5_3_eco.odb
