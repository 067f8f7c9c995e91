source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_corners 5_2_route.odb
file mkdir $report_dir
file delete $report_dir/eco_check_drc.rpt $report_dir/eco_phy_check_drc.rpt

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

# Routing of the changed cells and nets
# Cells that the repair left as they were stay locked while the new and
# resized cells are legalized, so that only their own nets need new wires.
proc route_changes {masters old_signatures drc_name} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::detail_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed lose their old wires
  set rerouted 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $old_signatures $name] && [dict get $old_signatures $name] eq $pins} {
      continue
    }
    set net [$::block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -end_incremental

  detailed_route -output_drc $::report_dir/${drc_name}_drc.rpt \
    -bottom_routing_layer $::signal_min_layer -top_routing_layer $::signal_max_layer \
    -verbose 1
  drt::check_drc -output_file $::report_dir/${drc_name}_check_drc.rpt
  return $rerouted
}

proc cell_masters {} {
  set masters {}
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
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
  set old_signatures [net_signatures]
  set masters [cell_masters]
  global_route -start_incremental

  # Late clock gates
  # The tree builder clusters a register clock gate like a register and can
  # hang it on a buffer far from it. In the first layout with spares one
  # intake entry gate hung on a buffer 46 um away and clocked its 40
  # registers 35 ps after the mean register on the routed wires, which set
  # the block's register skew at 63.7 ps in sign-off. On the extracted wires,
  # a gate whose registers arrive more than late_gate_margin after the mean
  # moves to the ungated leaf buffer within reach whose output arrives
  # earliest, if that gains at least 10 ps, before the repairs see the new
  # arrivals. The
  # earliest leaf can overshoot: in the 2:1 outline it took a cut gate 195 ps
  # earlier, and hold repair then padded its window registers with about
  # 4,000 buffers. With late_gate_to_mean the gate takes the leaf that brings
  # its latest register nearest the mean instead.
  set late_gate_reach [ord::microns_to_dbu 30.0]
  set register_mean [mean_arrival [all_registers -clock_pins -clock [get_clocks $core_clock]]]
  set leaf_buffers {}
  foreach inst [$block getInsts] {
    if {[regexp "^clkbuf_leaf_\[0-9\]+_${core_clock}\$" [$inst getName]]} {
      lappend leaf_buffers $inst
    }
  }
  set late_gates 0
  foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {![string match ICG* [[$inst getMaster] getName]] || [string match */u_gate/u_icg $name]} {
      continue
    }
    set latest 0.0
    foreach pin [gated_register_pins [[$inst findITerm GCLK] getNet]] {
      set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
    }
    if {$latest < $register_mean + $late_gate_margin} {
      continue
    }
    set now [get_property [get_pins $name/CLK] arrival_max_rise]
    lassign [$inst getLocation] x0 y0
    set best ""
    set best_arrival [expr {$now - 10.0}]
    set best_miss [expr {$latest - $register_mean}]
    foreach buffer $leaf_buffers {
      lassign [$buffer getLocation] x y
      if {abs($x - $x0) + abs($y - $y0) > $late_gate_reach} {
        continue
      }
      set arrival [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
      if {$late_gate_to_mean} {
        set miss [expr {abs($latest - ($now - $arrival) - $register_mean)}]
        if {$arrival <= $now - 10.0 && $miss < $best_miss} {
          set best $buffer
          set best_arrival $arrival
          set best_miss $miss
        }
      } elseif {$arrival < $best_arrival} {
        set best $buffer
        set best_arrival $arrival
      }
    }
    if {$best ne ""} {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [[$best findITerm Y] getNet]
      puts [format "Late clock gate %s, registers up to %.1f ps against a mean of %.1f: moves to %s, %.1f ps earlier" \
        $name $latest $register_mean [$best getName] [expr {$now - $best_arrival}]]
      incr late_gates
      continue
    }

    # A gate high in the tree has no earlier leaf to move to, but a stronger
    # gate drives its own branch faster. It takes the size that brings its
    # latest register nearest the mean, if that gains at least 5 ps.
    set original [[$inst getMaster] getName]
    set best_size $original
    set best_latest $latest
    foreach size $late_gate_sizes {
      replace_cell $name $size
      set reached 0.0
      foreach pin [gated_register_pins [[$inst findITerm GCLK] getNet]] {
        set reached [expr {max($reached, [get_property [get_pins $pin] arrival_max_rise])}]
      }
      if {abs($reached - $register_mean) < abs($best_latest - $register_mean)} {
        set best_size $size
        set best_latest $reached
      }
    }
    if {$best_size ne $original && $latest - $best_latest >= 5.0} {
      replace_cell $name $best_size
      puts [format "Late clock gate %s, registers up to %.1f ps against a mean of %.1f: %s to %s, %.1f ps earlier" \
        $name $latest $register_mean $original $best_size [expr {$latest - $best_latest}]]
      incr late_gates
    } elseif {[llength $late_gate_sizes] > 0} {
      replace_cell $name $original
    }
  }
  puts "Late clock gates moved or resized: $late_gates"

  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_hold path -hold_margin $eco_hold_margin -setup_margin $eco_setup_keep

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
  repair_hold path -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
  unset_clock_uncertainty -hold $sram_clock_pins

  # PHY inputs
  # A PHY input's window between setup at SS and hold at FF is 35 to 60 ps,
  # and hold repair fills it with the cheapest cells against the leads of
  # earlier steps, which left up to 10 ps of FF hold to spare, at twice that
  # in setup at SS. So hold repair leaves these paths alone, and here each
  # input takes the launching register size and the hold cells ahead of its
  # last inverter that keep the PHY's hold with the most setup. Other loads on
  # the pin's net move behind a buffer of their own, because a slow edge at
  # the pin costs more at SS than at FF.
  set phy_inputs {}
  foreach phy [block_macros $phy_master] {
    set name [plain_name [$phy getName]]
    lappend phy_inputs {*}[get_pins "$name/pop $name/lane_ctrl*"]
  }
  # The buffer takes a number after the name given, so it is found as the
  # new driver of the load.
  proc insert_pad {cell load count location} {
    insert_buffer -buffer_cell $cell -load_pins [list $load] -buffer_name phy_pad_$count -net_name phy_pad_${count}_net \
      -location $location
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $load]] -filter "direction == output"]
    return [get_full_name [get_cells -of_objects $driver]]
  }

  set pad_count 0
  set phy_pads {}
  foreach pin $phy_inputs {
    set old [lmap cell [phy_path_hold_buffers $pin] { get_full_name $cell }]
    if {[llength $old] > 0} {
      remove_buffers {*}$old
    }
    set pin_net [get_nets -of_objects $pin]
    set others [lmap load [get_pins -of_objects $pin_net -filter "direction == input"] {
      if {[get_full_name $load] eq [get_full_name $pin]} continue
      get_full_name $load
    }]
    if {[llength $others] > 0} {
      insert_buffer -buffer_cell $phy_split_buffer -load_pins $others -buffer_name phy_split -net_name phy_split_net
    }
    set driver [get_cells -of_objects [get_pins -of_objects $pin_net -filter "direction == output"]]
    set driver_input [get_full_name [get_pins -of_objects $driver -filter "direction == input"]]
    set register [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $driver_input]] -filter "direction == output"]]
    set register_sizes [get_property $register ref_name]
    if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_(S?L)$} $register_sizes -> threshold]} {
      set register_sizes [lmap size {1 2 3} { string cat DFFHQNx $size _ASAP7_75t_ $threshold }]
    }
    # Hold cells stand at the inverter, and the inverter keeps its size, so
    # that the wires timed here are the ones routed.
    lassign [[$block findInst [get_full_name $driver]] getLocation] x y
    set pad_location [list [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]
    set best {}
    foreach register_size $register_sizes {
      replace_cell $register $register_size
      foreach option $phy_pad_options {
        set added {}
        set load $driver_input
        foreach cell [lreverse $option] {
          set pad [insert_pad $cell $load [incr pad_count] $pad_location]
          lappend added $pad
          set load $pad/A
        }
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        set score [expr {$hold >= $phy_input_hold ? $setup : $hold - 1000.0}]
        if {$best eq "" || $score > [lindex $best 1]} {
          set best [list $option $score $setup $hold $register_size]
        }
        if {[llength $added] > 0} {
          remove_buffers {*}$added
        }
      }
    }
    replace_cell $register [lindex $best 4]
    set load $driver_input
    foreach cell [lreverse [lindex $best 0]] {
      set pad [insert_pad $cell $load [incr pad_count] $pad_location]
      lappend phy_pads $pad
      set load $pad/A
    }
    puts [format "PHY input %s: %d hold cells removed, %d other loads split off, register %s, padding {%s}, setup %.1f ps, hold %.1f ps" \
      [get_full_name $pin] [llength $old] [llength $others] [lindex $best 4] [lindex $best 0] \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }


  set rerouted [route_changes $masters $old_signatures eco]
  extract_routed $layout_dir/5_3_eco.spef

  # PHY inputs on the routed wires
  # The wires that the choice above was timed on were routed again, which
  # moved the inputs' hold by up to 10 ps either way, and new sizes would
  # move them again. Each input's register, hold cells and last inverter now
  # take the threshold that keeps the PHY's hold with the most setup, since
  # the twins share one footprint and pin layout, and where that helps, one
  # more small hold cell goes in beside the inverter, on two short new wires.
  set old_signatures [net_signatures]
  set masters [cell_masters]
  global_route -start_incremental
  set swapped 0
  set extra_pads 0
  foreach pin $phy_inputs {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set driver_input [get_full_name [get_pins -of_objects $driver -filter "direction == input"]]
    set cells [concat [list $driver] [phy_path_hold_buffers $pin]]
    set register [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects \
      [get_pins -of_objects [lindex $cells end] -filter "direction == input"]] -filter "direction == output"]]
    lappend cells $register
    set cells [lmap cell $cells { get_full_name $cell }]
    set original [lmap cell $cells { get_property [get_cells $cell] ref_name }]
    set options {{}}
    foreach cell $cells {
      set twins [threshold_twins [get_property [get_cells $cell] ref_name]]
      set options [concat {*}[lmap option $options { lmap twin $twins { concat $option [list $twin] } }]]
    }
    lassign [[$block findInst [get_full_name $driver]] getLocation] x y
    set pad_location [list [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]
    set best {}
    foreach extra $phy_extra_pads {
      set added {}
      if {$extra ne ""} {
        set added [insert_pad $extra $driver_input [incr pad_count] $pad_location]
      }
      foreach option $options {
        foreach cell $cells twin $option {
          replace_cell $cell $twin
        }
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        set score [expr {$hold >= $phy_input_hold ? $setup : $hold - 1000.0}]
        if {$best eq "" || $score > [lindex $best 1]} {
          set best [list $option $score $setup $hold $extra]
        }
      }
      if {$added ne ""} {
        remove_buffers $added
      }
    }
    if {[lindex $best 4] ne ""} {
      insert_pad [lindex $best 4] $driver_input [incr pad_count] $pad_location
      incr extra_pads
    }
    foreach cell $cells twin [lindex $best 0] was $original {
      replace_cell $cell $twin
      if {$twin ne $was} {
        incr swapped
      }
    }
    puts [format "PHY input %s routed: {%s}, extra {%s}, setup %.1f ps, hold %.1f ps" \
      [get_full_name $pin] [lindex $best 0] [lindex $best 4] [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  puts "PHY input cells given the other threshold on the routed wires: $swapped, hold cells added: $extra_pads"
  if {$extra_pads > 0} {
    incr rerouted [route_changes $masters $old_signatures eco_phy]
    extract_routed $layout_dir/5_3_eco.spef
  } else {
    global_route -end_incremental
  }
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
  set check $report_dir/eco_check_drc.rpt
  if {[file exists $report_dir/eco_phy_check_drc.rpt]} {
    set check $report_dir/eco_phy_check_drc.rpt
  }
  if {![file exists $check]} {
    error "no router check report after the ECO"
  }
  if {[file size $check] > 0} {
    error "router violations after the ECO, see $check"
  }
}

check_sram_gates eco
write_db $layout_dir/5_3_eco.odb
