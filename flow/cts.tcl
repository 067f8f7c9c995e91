source [file join [file dirname [info script]] settings.tcl]

open_corners 4_place.odb
file mkdir $report_dir

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer

# Clock wires
# The platform prices clock wires at 51 ohm/um, more than any signal layer
# has. The tree's trunks run on M5, at 19.
set_wire_rc -clock -layer $clock_wire_layer

# Macro clock pins off the tree
# The tree builder would give the SRAMs and PHYs a tree of their own, with no
# tie to their registers' timing. They join the register tree once it is built.
set sram_clock_pins {}
foreach inst [block_macros $sram_master] {
  lappend sram_clock_pins [plain_name [$inst getName]]/clk
}
set phy_clock_pins {}
foreach inst [block_macros $phy_master] {
  lappend phy_clock_pins [plain_name [$inst getName]]/clk
}
foreach pin [concat $sram_clock_pins $phy_clock_pins] {
  disconnect_pin $core_clock $pin
}

# Trees for clk and ring_clk
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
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
    if {[get_property $cell ref_name] ne $::clock_buffer} {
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

# Each macro group gets a clock buffer of its own beside its clock pins. An
# SRAM clock pin loads 25 fF, which would slow a tree net and its registers.
proc add_macro_buffer {group macro_pins registers} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach pin $macro_pins {
    lassign [[$block findITerm $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $macro_pins]}]
    set y [expr {$y + $pin_y / [llength $macro_pins]}]
  }
  set tree_nets {}
  foreach entry [lsort -real -index 0 [lmap pin $registers { list [distance_to $pin $x $y] $pin }]] {
    set tree_nets [free_tree_nets [lindex $entry 1]]
    if {[llength $tree_nets] > 0} {
      break
    }
  }
  foreach pin $macro_pins {
    connect_pin [lindex $tree_nets 0] $pin
  }
  set units [$block getDefUnits]
  insert_buffer -buffer_cell $::clock_buffer -load_pins $macro_pins \
    -buffer_name ${group}_clock -net_name ${group}_clock \
    -location [list [expr {$x / $units}] [expr {$y / $units}]]
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $macro_pins 0]]] -filter "direction == output"]
  set input [get_full_name [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  return [list $input $tree_nets]
}

proc tune_macro_buffer {input tree_nets macro_pins registers lead} {
  set buffer [get_full_name [get_cells -of_objects [get_pins $input]]]
  set on [get_full_name [get_nets -of_objects [get_pins $input]]]
  set best {}
  foreach net $tree_nets {
    disconnect_pin $on $input
    connect_pin $net $input
    set on $net
    foreach cell $::macro_clock_buffers {
      replace_cell $buffer $cell
      set reached [mean_lead $macro_pins $registers]
      if {$best eq "" || abs($reached - $lead) < abs([lindex $best 2] - $lead)} {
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
  replace_cell $buffer $cell
}

# Macro buffers
set macro_groups [macro_clock_groups]
set macro_buffers {}
foreach {group pins registers lead} $macro_groups {
  dict set macro_buffers $group [add_macro_buffer $group $pins $registers]
}

# Each group's buffer loads the tree nets that other groups' registers hang
# on, so a second round settles what the first one moved.
foreach round {1 2} {
  foreach {group pins registers lead} $macro_groups {
    lassign [dict get $macro_buffers $group] input tree_nets
    tune_macro_buffer $input $tree_nets $pins $registers $lead
  }
}
estimate_parasitics -placement
report_macro_leads cts $macro_groups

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

# Timing repair
repair_timing -setup
set cells_before_hold [llength [[ord::get_db_block] getInsts]]
repair_timing -hold
set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before_hold}]

# Legalization
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose
estimate_parasitics -placement

write_db $layout_dir/5_cts.odb

# Reports
report_corners cts
report_size cts $hold_buffers
