source [file join [file dirname [info script]] settings.tcl]

open_corners 4_place.odb
file mkdir $report_dir

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer

# Clock wires
# The platform prices clock wires at 51 ohm/um, more than any signal layer
# has. The tree's trunks run on M5, at 19.
set_wire_rc -clock -layer $clock_wire_layer

# Macro clocks off the tree
# The tree builder would give the SRAM gates and the PHYs a tree of their own,
# or balance the gates like registers and clock the SRAMs about 190 ps late.
# They join the register tree once it is built.
foreach pin [macro_clock_loads [concat [macro_clock_pins $sram_master] [macro_clock_pins $phy_master]]] {
  disconnect_pin $core_clock $pin
}

# Trees for clk and ring_clk
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_tree_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macro clock pins on the tree
proc distance_to {pin x y} {
  lassign [[[ord::get_db_block] findITerm [get_full_name $pin]] getAvgXY] found pin_x pin_y
  expr {abs($pin_x - $x) + abs($pin_y - $y)}
}

# Nothing behind a clock gate: the macros must see every edge.
proc free_tree_nets {register} {
  set nets {}
  set pin $register
  while {[set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]] ne ""} {
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell ref_name] ni [concat [list $::clock_root_buffer] $::clock_tree_buffers]} {
      return {}
    }
    lappend nets [get_full_name [get_nets -of_objects $driver]]
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return $nets
}

proc mean_lead {macro_pins registers} {
  estimate_parasitics -placement
  expr {[mean_arrival $registers] - [mean_arrival [get_pins $macro_pins]]}
}

# Each macro group gets a clock buffer of its own beside its clock loads. An
# SRAM gate or a PHY clock pin would otherwise load a tree net and its
# registers.
proc add_macro_buffer {group macro_pins registers} {
  set block [ord::get_db_block]
  set load_pins [macro_clock_loads $macro_pins]
  set x 0
  set y 0
  foreach pin $load_pins {
    lassign [[$block findITerm $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $load_pins]}]
    set y [expr {$y + $pin_y / [llength $load_pins]}]
  }
  set tree_nets {}
  foreach entry [lsort -real -index 0 [lmap pin $registers { list [distance_to $pin $x $y] $pin }]] {
    set tree_nets [free_tree_nets [lindex $entry 1]]
    if {[llength $tree_nets] > 0} {
      break
    }
  }
  foreach pin $load_pins {
    connect_pin [lindex $tree_nets 0] $pin
  }
  set units [$block getDefUnits]
  insert_buffer -buffer_cell $::clock_buffer -load_pins $load_pins \
    -buffer_name ${group}_clock -net_name ${group}_clock \
    -location [list [expr {$x / $units}] [expr {$y / $units}]]
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $load_pins 0]]] -filter "direction == output"]
  set input [get_full_name [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  if {$::macro_tap_buffer eq ""} {
    return [list $input $tree_nets]
  }

  # A tap buffer beside the tree net's driver feeds the macro buffer, so that
  # the tree net carries one small input instead of the wire to the macros.
  set buffer [get_full_name [get_cells -of_objects $driver]]
  insert_buffer -buffer_cell $::macro_tap_buffer -load_pins [list $input] \
    -buffer_name ${group}_clock -net_name ${group}_clock_tap \
    -location [driver_location [lindex $tree_nets 0]]
  set tap [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $input]] -filter "direction == output"]]
  return [list [get_full_name [get_pins -of_objects $tap -filter "direction == input"]] $tree_nets $buffer]
}

# Place of a net's driver, in microns
proc driver_location {net} {
  set block [ord::get_db_block]
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  lassign [[$block findITerm [get_full_name $driver]] getAvgXY] found x y
  set units [$block getDefUnits]
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# How far a lead misses its aim, a shortfall counted the given times over
proc lead_miss {reached lead short_weight} {
  expr {$reached < $lead ? $short_weight * ($lead - $reached) : $reached - $lead}
}

proc tune_macro_buffer {input tree_nets macro_pins registers lead {buffer ""}} {
  set short_weight [expr {[bank_of [lindex $macro_pins 0]] ne "" ? $::sram_lead_short_weight : 1.0}]
  set tap ""
  if {$buffer eq ""} {
    set buffer [get_full_name [get_cells -of_objects [get_pins $input]]]
  } else {
    set tap [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $input]]]]
  }
  set on [get_full_name [get_nets -of_objects [get_pins $input]]]
  set best {}
  foreach net $tree_nets {
    disconnect_pin $on $input
    connect_pin $net $input
    set on $net
    if {$tap ne ""} {
      lassign [driver_location $net] x y
      $tap setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    }
    foreach cell $::macro_clock_buffers {
      replace_cell $buffer $cell
      set reached [mean_lead $macro_pins $registers]
      if {$best eq "" || [lead_miss $reached $lead $short_weight] < [lead_miss [lindex $best 2] $lead $short_weight]} {
        set best [list $net $cell $reached]
      }
      if {$reached < $lead} {
        break
      }
    }
    if {[lindex $best 2] >= $lead} {
      break
    }
  }
  lassign $best net cell
  disconnect_pin $on $input
  connect_pin $net $input
  if {$tap ne ""} {
    lassign [driver_location $net] x y
    $tap setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  }
  replace_cell $buffer $cell
}


# Chains by leaves
# The chains keep the flops that the stitch after placement gave them, and are
# ordered again by the leaf buffers that now clock them: the leaves in a
# serpentine across the chain's slice, and the flops of one leaf one after the
# other, so that most shift hops stay under one leaf and need no hold padding.

# The next hop from a net: a scan input or a scan-out gate, reached directly
# or through buffers and inverter pairs that repair put on the hop, which may
# also drive functional loads. Returns {iterm cells}.
proc chain_next {net depth inverted} {
  if {!$inverted} {
    foreach iterm [$net getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name eq "SI" || ($name eq "A" && [string match scan_out_gate* [[$iterm getInst] getName]])} {
        return [list $iterm {}]
      }
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      continue
    }
    set found [chain_next [[$inst findITerm Y] getNet] [expr {$depth - 1}] \
      [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]]
    if {$found ne ""} {
      lassign $found end cells
      return [list $end [concat [list $inst] $cells]]
    }
  }
  return {}
}

# Flops of a chain, the net that feeds the first, the pin that takes the
# last one's output, and the buffers on the hops between flops
proc chain_members {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set hop_buffers {}
  set start {}
  while {1} {
    set found [chain_next $net 16 0]
    if {$found eq ""} {
      error "chain $chain breaks at net [$net getName]"
    }
    lassign $found iterm buffers
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "SI"} {
      return [list $flops $start $hop_buffers $buffers $iterm]
    }
    if {$start eq ""} {
      set start [$iterm getNet]
    } else {
      lappend hop_buffers {*}$buffers
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

proc leaf_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc leaf_order {flops} {
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [leaf_of $flop] $flop
  }
  set groups {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach flop $members {
      lassign [$flop getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set count [llength $members]
    lappend groups [list $members [expr {$x / $count}] [expr {$y / $count}]]
  }
  set groups [lsort -integer -index 1 $groups]
  set half [expr {[llength $groups] / 2}]
  set west [lsort -integer -increasing -index 2 [lrange $groups 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $groups $half end]]
  set order {}
  set index 0
  foreach group [concat $west $east] {
    set ascending [expr {[incr index] <= [llength $west]}]
    set members [lmap flop [lindex $group 0] {
      lassign [$flop getLocation] flop_x flop_y
      list $flop $flop_y
    }]
    set members [lsort -integer -index 1 [expr {$ascending ? "-increasing" : "-decreasing"}] $members]
    foreach entry $members {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

proc restitch_chains {} {
  set block [ord::get_db_block]
  set hops 0
  set leaf_hops 0
  set buffers {}
  for {set chain 0} {$chain <= $::core_chains} {incr chain} {
    lassign [chain_members $chain] flops start hop_buffers tail_buffers end_pin
    lappend buffers {*}$hop_buffers
    set order [safe_end [leaf_order $flops] $::scan_end_excluded]
    set previous $start
    set previous_leaf {}
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
      set leaf [leaf_of $flop]
      incr hops
      if {$leaf eq $previous_leaf} {
        incr leaf_hops
      }
      set previous_leaf $leaf
    }
    # The old tail moves to the new last flop only where its cells drive
    # nothing but the tail. A synthesized inverter can lie on the tail and
    # also drive functional loads, which must stay on their own flop, so the
    # end pin then takes the last flop directly and the old tail cells stay.
    set shared 0
    foreach cell $tail_buffers {
      if {[llength [[[$cell findITerm Y] getNet] getITerms]] > 2} {
        set shared 1
      }
    }
    set tail [expr {[llength $tail_buffers] > 0 && !$shared ? [[lindex $tail_buffers 0] findITerm A] : $end_pin}]
    $tail disconnect
    $tail connect $previous
    if {$shared} {
      lappend buffers {*}$tail_buffers
    }
    puts [format "Chain %d: %d flops" $chain [llength $order]]
  }

  # Cells of the old hops that now drive nothing
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach cell $buffers {
      set output [[$cell findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] == 1} {
        odb::dbInst_destroy $cell
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
        set changed 1
      } else {
        lappend kept $cell
      }
    }
    set buffers $kept
  }
  puts "Cells of old hops removed: $removed"
  puts [format "Scan hops under one leaf: %d of %d" $leaf_hops $hops]
}

# PHY port leaves
# The registers that launch pop and lane_ctrl into a PHY move to one leaf of
# their own, so that the PHY's lead is the same for each of them. The leaf
# hangs where the leaf of most of them hung.
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "clock pin [[$iterm getInst] getName] has no driver"
}

foreach phy [block_macros $phy_master] {
  set name [plain_name [$phy getName]]
  set block [ord::get_db_block]
  set iterms {}
  set parents {}
  foreach pin [register_clock_pins [get_fanin -to [get_pins "$name/pop $name/lane_ctrl*"] -startpoints_only]] {
    set iterm [$block findITerm [get_full_name $pin]]
    lappend iterms $iterm
    dict incr parents [[[driver_of $iterm] findITerm A] getNet]
  }
  set parent [lindex [lsort -integer -decreasing -stride 2 -index 1 $parents] 0]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $phy_port_leaf_buffer] ${name}_port_clock]
  $leaf setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $leaf setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_port_leaf]
  $net setSigType CLOCK
  [$leaf findITerm A] connect $parent
  [$leaf findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  puts "[llength $iterms] port registers of $name on leaf ${name}_port_clock"
}

# Macro buffers
set macro_groups [macro_clock_groups]
set macro_buffers {}
foreach {group pins registers lead} $macro_groups {
  dict set macro_buffers $group [add_macro_buffer $group $pins $registers]
}

# Each group's buffer loads the tree nets that other groups' registers hang
# on, so a second round settles what the first one moved. A PHY's lead may
# be aimed higher here by the allowance for what it loses on the routed wires.
set phy_groups [lmap inst [block_macros $phy_master] { plain_name [$inst getName] }]
foreach round {1 2} {
  foreach {group pins registers lead} $macro_groups {
    lassign [dict get $macro_buffers $group] input tree_nets buffer
    if {$group in $phy_groups} {
      set lead [expr {$lead + $phy_lead_allowance}]
    }
    tune_macro_buffer $input $tree_nets $pins $registers $lead $buffer
  }
}
estimate_parasitics -placement
report_macro_leads cts $macro_groups
check_sram_gates cts

# Port budgets from the built tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree reports
write_report cts_tree {
  report_cts
  report_clock_latency -digits 1
  report_clock_skew -digits 1
}
write_report cts_before_repair {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# Scan chains by the tree's leaves
restitch_chains

# Late launching registers
# A register that starts many failing paths and hangs on a leaf later than
# the registers it launches to moves to the leaf buffer within reach whose
# output arrives nearest the mean of those registers, if that gains at least
# 10 ps and comes no more than 10 ps before that mean. In the first 2:1
# layout the cost array's group select, one register with about a thousand
# loads, hung on a leaf 70 ps later than its capturing registers and started
# 159 of the failing paths at global route. The base does not take this step.
if {$late_launch_moves > 0} {
  set block [ord::get_db_block]
  set leaf_buffers {}
  foreach inst [$block getInsts] {
    if {[regexp "^clkbuf_leaf_\[0-9\]+_${core_clock}\$" [$inst getName]]} {
      lappend leaf_buffers $inst
    }
  }
  set launches {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set capture [get_pins -quiet -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter "is_clock"]
    if {$capture ne ""} {
      dict lappend launches [get_full_name [get_cells -of_objects $start]] [get_property $capture arrival_max_rise]
    }
  }
  set ranked [lsort -integer -decreasing -index 1 [lmap {name arrivals} $launches { list $name [llength $arrivals] }]]
  set moves 0
  foreach entry [lrange $ranked 0 [expr {$late_launch_moves - 1}]] {
    lassign $entry name count
    set arrivals [dict get $launches $name]
    set capture_mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    set clock_pin [get_pins -of_objects [get_cells $name] -filter "is_clock"]
    set now [get_property $clock_pin arrival_max_rise]
    if {$count < 10 || $now < $capture_mean + 10.0} {
      continue
    }
    set inst [$block findInst $name]
    lassign [$inst getLocation] x0 y0
    set best ""
    set best_miss [expr {$now - 10.0 - $capture_mean}]
    foreach buffer $leaf_buffers {
      lassign [$buffer getLocation] x y
      if {abs($x - $x0) + abs($y - $y0) > [ord::microns_to_dbu $clock_cluster_diameter]} {
        continue
      }
      set arrival [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
      if {$arrival <= $now - 10.0 && $arrival >= $capture_mean - 10.0 && abs($arrival - $capture_mean) < $best_miss} {
        set best $buffer
        set best_arrival $arrival
        set best_miss [expr {abs($arrival - $capture_mean)}]
      }
    }
    if {$best ne ""} {
      set iterm [$block findITerm [get_full_name $clock_pin]]
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      estimate_parasitics -placement
      puts [format "Late launching register %s, %d failing paths, clock at %.1f ps against %.1f at their captures: moves to %s, %.1f ps earlier" \
        $name $count $now $capture_mean [$best getName] [expr {$now - $best_arrival}]]
      incr moves
    }
  }
  puts "Late launching registers moved: $moves"
}

# Timing repair
# No last gasp here. With the spares in place it spent 1.7% of cell area
# (1,900 buffers) on placement-estimated wires for the last 2% of the period,
# which repair after global routing and the routed ECO close anyway.
repair_timing -setup -skip_vt_swap -skip_remap -skip_last_gasp
set cells_before_hold [llength [[ord::get_db_block] getInsts]]
repair_hold path
set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before_hold}]

# Clock buffers off the row ends
# A row that ends at a macro takes its supply from one side only, and two
# clock buffers at such an end in a bank channel dropped VDD by 2.02% in
# sign-off. Tree buffers and SRAM gates that start within the clearance of a
# macro's edge move in by the clearance before legalization.
set block [ord::get_db_block]
set clearance [expr {int($clock_row_end_clearance * [$block getDefUnits])}]
set macro_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] && ![string match *_clock* $name] && ![string match */u_gate/u_icg $name]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[$box xMin] >= [$macro xMax] && [$box xMin] - [$macro xMax] < $clearance} {
      $inst setLocation [expr {[$macro xMax] + $clearance}] $y
      incr moved
    } elseif {[$box xMax] <= [$macro xMin] && [$macro xMin] - [$box xMax] < $clearance} {
      $inst setLocation [expr {[$macro xMin] - $clearance - [$box dx]}] $y
      incr moved
    }
  }
}
puts "Clock buffers moved off row ends: $moved"

# Legalization
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose
estimate_parasitics -placement

write_db $layout_dir/5_cts.odb

# Reports
report_corners cts
report_size cts $hold_buffers
