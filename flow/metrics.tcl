# Targets of the routed block that sign-off does not measure
source [file join [file dirname [info script]] settings.tcl]

set threads 4
set ::clock_tree_built 1
open_corners 6_final.odb
read_spef $layout_dir/6_final.spef
set_propagated_clock [all_clocks]
file mkdir $report_dir

# A damaged copy, to see the checks fail
if {[info exists ::env(METRICS_DAMAGE)]} {
  foreach damage $::env(METRICS_DAMAGE) {
    source $damage
  }
}

set block [ord::get_db_block]
set misses {}
set lines {}

# Limits
# Utilization stays in the placement window of the floorplan, fill excluded.
# SLVT is the specification's 32% of cells. Skew and insertion are the
# specification's clock tree figures at SS, over the registers of each clock,
# with the SRAM and PHY clock pins left out because they are offset on purpose.
# They are a tenth and half of the core clock period that the layout's
# constraints set, rounded down to whole ps as the specification gives them
# (94 and 470 ps at 941 ps).
set slvt_max_pct 32.0
set core_period [get_property [get_clocks $core_clock] period]
if {![string is double -strict $core_period] || $core_period <= 0} {
  error "no period of $core_clock in $constraints"
}
set skew_max_ps [expr {floor($core_period / 10.0)}]
set insertion_max_ps [expr {floor($core_period / 2.0)}]

# Targets of release 1.1, over the same figures, and the hold buffers that the
# clock step, global route and the ECO add, unless the layout's settings set
# their own
foreach {name value} {
  hold_buffers_max    3000
  slvt_target_pct     12.0
  insertion_target_ps 380.0
  skew_target_ps      60.0
} {
  if {![info exists $name]} {
    set $name $value
  }
}
set targets_missed {}

# Utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_masters} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set utilization [expr {100.0 * $used / $core_area}]
lappend lines [format "utilization %.1f%% of the core (window %.0f%% to %.0f%%)" \
  $utilization [expr {100 * $placed_utilization_min}] [expr {100 * $placed_utilization_max}]]
if {$utilization < 100 * $placed_utilization_min || $utilization > 100 * $placed_utilization_max} {
  lappend misses [format "utilization %.1f%% is outside the window" $utilization]
}

# Hold buffers, the ECO's pads at the PHY inputs included
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[regexp $::hold_buffer_name [$inst getName]]} {
    incr hold_buffers
  }
}
lappend lines [format "hold buffers %d (target at most %d)" $hold_buffers $hold_buffers_max]
if {$hold_buffers > $hold_buffers_max} {
  lappend targets_missed hold_buffers [format "%d hold buffers are over %d" $hold_buffers $hold_buffers_max]
}

# Vt mix
if {$cells == 0} {
  error "no standard cells in the block"
}
set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
lappend lines [format "SLVT %d of %d cells, %.1f%% (at most %.0f%%)" $slvt_cells $cells $slvt_pct $slvt_max_pct]
if {$slvt_pct > $slvt_max_pct} {
  lappend misses [format "SLVT %.1f%% of cells is over %.0f%%" $slvt_pct $slvt_max_pct]
}
if {$slvt_pct > $slvt_target_pct} {
  lappend targets_missed slvt [format "SLVT %.1f%% of cells is over the target of %.0f%%" $slvt_pct $slvt_target_pct]
}

# Clock arrivals at the registers
foreach clock [list $core_clock $ring_clock] {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  if {[llength $arrivals] == 0} {
    error "no registers on $clock"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set total 0.0
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set skew [expr {$latest - $earliest}]
  lappend lines [format "%s: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps (at most %.0f and %.0f)" \
    $clock [llength $arrivals] $earliest $latest [expr {$total / [llength $arrivals]}] $skew $insertion_max_ps $skew_max_ps]
  lappend lines "  earliest $earliest_pin"
  lappend lines "  latest $latest_pin"
  if {$skew > $skew_max_ps} {
    lappend misses [format "%s skew %.1f ps is over %.0f" $clock $skew $skew_max_ps]
  }
  if {$latest > $insertion_max_ps} {
    lappend misses [format "%s insertion %.1f ps is over %.0f" $clock $latest $insertion_max_ps]
  }
  if {$latest > $insertion_target_ps} {
    lappend targets_missed ${clock}_insertion [format "%s insertion %.1f ps is over the target of %.0f" $clock $latest $insertion_target_ps]
  }
  if {$skew > $skew_target_ps} {
    lappend targets_missed ${clock}_skew [format "%s skew %.1f ps is over the target of %.0f" $clock $skew $skew_target_ps]
  }
}

# Macro leads after routing
# With both corners loaded, the late arrivals are the slow corner's and the
# early ones the fast corner's, so each lead is given at SS and at FF.
foreach {group pins registers lead} [macro_clock_groups] {
  if {[llength $registers] == 0} {
    lappend misses "$group has no registers to lead"
    continue
  }
  set leads {}
  foreach edge {max min} {
    set register_total 0.0
    foreach pin $registers {
      set register_total [expr {$register_total + [get_property $pin arrival_${edge}_rise]}]
    }
    set macro_total 0.0
    foreach pin [get_pins $pins] {
      set macro_total [expr {$macro_total + [get_property $pin arrival_${edge}_rise]}]
    }
    lappend leads [expr {$register_total / [llength $registers] - $macro_total / [llength $pins]}]
  }
  lappend lines [format "%s lead %.1f ps at SS, %.1f ps at FF (aim %.0f at SS)" $group {*}$leads $lead]
}

# SRAM clock gates
set gate_misses [sram_gate_misses]
foreach miss $gate_misses {
  lappend misses "SRAM gate: $miss"
}
if {[llength $gate_misses] == 0} {
  lappend lines "each of [llength [block_macros $sram_master]] SRAM clock pins is driven through its own gate"
}

# Spare cells
# A spare is used once its output is on a net, and unused while its output
# is open and every input is on its group's tie net. A spare with its output
# open and an input moved is a metal change left half done, so it is a miss
# and counts as neither.
set spare_pattern "^${spare_prefix}g(\[0-9\]+)_(tie|(\[a-z0-9\]+)_\[0-9\]+)\$"
set spare_masters [dict create tie $spare_tie_master]
set spare_counts {}
foreach {kind master count} $spare_kinds {
  dict set spare_masters $kind $master
  dict set spare_counts $kind $count
}
set spare_groups {}
set base_places {}
set unused_places {}
set spare_total 0
set spares_used 0
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {![is_spare $name]} {
    continue
  }
  incr spare_total
  if {![regexp $spare_pattern $name -> group tail kind] || ($tail ne "tie" && ![dict exists $spare_counts $kind])} {
    lappend misses "spare $name has no spare name"
    continue
  }
  if {$tail eq "tie"} {
    set kind tie
  }
  dict lappend spare_groups $group $kind
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $spare_masters $kind]} {
    lappend misses "spare $name is $master, not [dict get $spare_masters $kind]"
  }
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    lappend misses "spare $name is [$inst getPlacementStatus], not LOCKED"
  }
  set box [$inst getBBox]
  set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend base_places $kind $place

  # Pins
  set tie ${spare_prefix}g${group}_low
  set output NULL
  set loose {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output $net
    } elseif {$net eq "NULL"} {
      lappend loose "[$mterm getName] on no net"
    } elseif {[$net getName] ne $tie} {
      lappend loose "[$mterm getName] on [$net getName]"
    }
  }
  if {$kind eq "tie"} {
    if {$output eq "NULL" || [$output getName] ne $tie} {
      lappend misses "spare tie $name does not drive $tie"
    }
  } elseif {$output ne "NULL"} {
    incr spares_used
  } elseif {[llength $loose] > 0} {
    lappend misses "unused spare $name has [join $loose {, }], not $tie"
  } else {
    dict lappend unused_places $kind $place
  }
}
lappend lines [format "spares %d in %d groups, %d used" $spare_total [dict size $spare_groups] $spares_used]
if {$spare_total == 0} {
  lappend misses "no spare cells"
}

# Kinds and counts of each group
dict for {group kinds} $spare_groups {
  foreach kind [dict keys $spare_masters] {
    set wanted [expr {$kind eq "tie" ? 1 : [dict get $spare_counts $kind]}]
    set found [llength [lsearch -all -exact $kinds $kind]]
    if {$found != $wanted} {
      lappend misses "spare group g$group holds $found $kind, $wanted expected"
    }
  }
}

# PHY keep-outs
set halo [ord::microns_to_dbu $phy_halo]
foreach phy [block_macros $phy_master] {
  if {![$phy isPlaced]} {
    continue
  }
  set box [$phy getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set inside {}
  foreach inst [$block getInsts] {
    if {![is_spare [$inst getName]]} {
      continue
    }
    set spare [$inst getBBox]
    if {[$spare xMin] < $x1 && $x0 < [$spare xMax] && [$spare yMin] < $y1 && $y0 < [$spare yMax]} {
      lappend inside [plain_name [$inst getName]]
    }
  }
  if {[llength $inside] > 0} {
    lappend misses "[llength $inside] spares lie in the keep-out of [plain_name [$phy getName]], such as [lindex $inside 0]"
  }
}

# Reach from every register
# The specification's reach is a rule of the base layers, which a metal-only
# change keeps, so it is held over every spare, used or not. The reach to an
# unused spare is what the next change finds. It equals the base's until a
# change takes spares. After that it is reported and not held as a miss,
# because no metal-only change can bring it back.
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [is_spare [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend registers [list [plain_name [$inst getName]] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $registers] == 0} {
  error "no registers in the block"
}
set reach [ord::microns_to_dbu $spare_reach]

# Worst distance from a register to its nearest place, as {distance register
# beyond}, where beyond counts the registers farther than the reach. The
# search over the places stops at the first one within the worst distance
# found so far, which cannot raise it.
proc worst_reach {places} {
  set worst -1
  set worst_register ""
  set beyond 0
  foreach register $::registers {
    lassign $register name x y
    set nearest inf
    foreach place $places {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        if {$nearest <= $worst && $nearest <= $::reach} {
          break
        }
      }
    }
    if {$nearest > $::reach} {
      incr beyond
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_register $name
    }
  }
  return [list $worst $worst_register $beyond]
}

set um [$block getDefUnits]
lappend lines [format "spare reach over %d registers to the nearest unused spare (at most %.0f um in the base layers)" \
  [llength $registers] $spare_reach]
set out_of_reach {}
foreach {kind master count} $spare_kinds {
  if {![dict exists $base_places $kind]} {
    lappend misses "no $kind spare in the block"
    continue
  }

  # Base layers
  set base [dict get $base_places $kind]
  lassign [worst_reach $base] worst worst_register beyond
  set base_worst [expr {double($worst) / $um}]
  if {$beyond > 0} {
    lappend misses [format "%d registers have no %s spare within %.0f um, the farthest %.1f um at %s" \
      $beyond $kind $spare_reach $base_worst $worst_register]
  }

  # Unused spares
  set unused {}
  if {[dict exists $unused_places $kind]} {
    set unused [dict get $unused_places $kind]
  }
  set line [format "  %-6s %2d of %2d unused" $kind [llength $unused] [llength $base]]
  if {[llength $unused] == [llength $base]} {
    lappend lines [format "%s, worst %5.1f um at %s" $line $base_worst $worst_register]
    continue
  }
  if {[llength $unused] == 0} {
    lappend lines [format "%s, none left (%.1f um in the base layers)" $line $base_worst]
    lappend out_of_reach "no unused $kind spare is left"
    continue
  }
  lassign [worst_reach $unused] worst worst_register beyond
  set line [format "%s, worst %5.1f um at %s" $line [expr {double($worst) / $um}] $worst_register]
  if {[format %.1f [expr {double($worst) / $um}]] ne [format %.1f $base_worst]} {
    append line [format " (%.1f um in the base layers)" $base_worst]
  }
  lappend lines $line
  if {$beyond > 0} {
    lappend out_of_reach [format "%d registers have no unused %s spare within %.0f um, the farthest %.1f um at %s" \
      $beyond $kind $spare_reach [expr {double($worst) / $um}] $worst_register]
  }
}
foreach line $out_of_reach {
  lappend lines "out of reach after the change: $line"
}

# Targets listed as open
# A target listed in the pending list (metrics:NAME) is reported as open.
# The damaged copy ignores the list, so that every target is seen to fail.
source [file join [file dirname [info script]] pending.tcl]
lassign [split_open_targets metrics $targets_missed [info exists ::env(METRICS_DAMAGE)]] open_lines target_misses
lappend lines {*}$open_lines
lappend misses {*}$target_misses

# Verdict
set report_file $report_dir/metrics.rpt
if {[info exists ::env(METRICS_REPORT)]} {
  set report_file $::env(METRICS_REPORT)
}
set report [open $report_file w]
foreach line [concat $lines [lmap miss $misses {string cat "miss: " $miss}]] {
  puts $line
  puts $report $line
}
set verdict [expr {[llength $misses] == 0 ? "METRICS PASS" : "METRICS FAIL"}]
puts $verdict
puts $report $verdict
close $report
if {[llength $misses] > 0} {
  exit 1
}
