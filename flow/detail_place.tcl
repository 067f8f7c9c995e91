source [file join [file dirname [info script]] settings.tcl]

open_stage 3_spares.odb
file mkdir $report_dir

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer

# Port buffers
# Each digital input and output gets a buffer of its own at its pin, so that
# the ports present one known load and drive to the outside whatever the logic
# behind them. The sensor lanes go straight to the PHYs and get none.
set lane_nets [get_nets {lane_left_* lane_right_*}]
set_dont_touch $lane_nets
buffer_ports -inputs -outputs
unset_dont_touch $lane_nets

# Electrical repair, scan enable tree included
estimate_parasitics -placement
repair_design

# Tree preview
# Placement repair sees the clock step's tree ahead of time: the SRAMs and
# PHYs clocked ahead of their registers by their leads, and a setup allowance
# for the tree's spread and the derates on its uncommon part, which took 28 to
# 50 ps from the worst path in trial trees on this placement. Repair here
# sizes and buffers, so the repair after the tree has little left to do.
set sram_clock_pins [macro_clock_pins $sram_master]
set_clock_latency -$sram_clock_lead [get_pins $sram_clock_pins]
set_clock_latency -[expr {$sram_clock_lead + $sram_gate_delay}] [get_pins [macro_clock_loads $sram_clock_pins]]
set_clock_latency [expr {-$phy_clock_lead}] [get_pins [macro_clock_pins $phy_master]]
set_clock_uncertainty -setup [expr {$setup_uncertainty + $tree_setup_allowance}] [get_clocks $core_clock]

# Setup repair
# Long transport wires between the bank tiles, the scheduler and the cost
# array are sized and buffered here, so placed timing judges the logic and not
# minimum-size drivers left from synthesis.
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"

# Legalization
# Repair can leave a buffer where the rows are full, and legalization then
# takes it far off its net (330 um across the die on the packer's out_room
# net, -761 ps). A second repair and legalization mends such nets.
detailed_placement -max_displacement $detail_max_displacement
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement -max_displacement $detail_max_displacement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $layout_dir/4_place.odb
write_def $layout_dir/4_place.def
write_verilog -remove_cells [list $tap_master] $layout_dir/4_place.v

# Timing
estimate_parasitics -placement
write_report timing {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -min -digits 1
}
write_report paths {
  report_checks -path_delay max -group_path_count $report_paths -sort_by_slack -fields {slew cap fanout} -digits 1
}
set setup_check [write_report unconstrained {
  check_setup -verbose -unconstrained_endpoints -no_clock
}]

# Size
write_report area {
  report_design_area
  report_cell_usage
}

# Congestion per bank channel
# Usage is the global route's wire length on each layer inside the channel,
# over the length of all tracks that the layer has there.
set block [ord::get_db_block]
proc channel_usage {name x0 y0 x1 y1} {
  set usage {}
  foreach layer_name $::congestion_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set pitch [$layer getPitch]
    if {[$layer getDirection] eq "VERTICAL"} {
      set capacity [expr {double($x1 - $x0) / $pitch * ($y1 - $y0)}]
    } else {
      set capacity [expr {double($y1 - $y0) / $pitch * ($x1 - $x0)}]
    }
    dict set usage $layer_name [list 0.0 $capacity]
  }
  foreach net [$::block getNets] {
    foreach guide [$net getGuides] {
      set layer_name [[$guide getLayer] getName]
      if {![dict exists $usage $layer_name]} {
        continue
      }
      set box [$guide getBox]
      set gx0 [expr {max([$box xMin], $x0)}]
      set gy0 [expr {max([$box yMin], $y0)}]
      set gx1 [expr {min([$box xMax], $x1)}]
      set gy1 [expr {min([$box yMax], $y1)}]
      if {$gx0 >= $gx1 || $gy0 >= $gy1} {
        continue
      }
      lassign [dict get $usage $layer_name] demand capacity
      if {[[$guide getLayer] getDirection] eq "VERTICAL"} {
        set demand [expr {$demand + $gy1 - $gy0}]
      } else {
        set demand [expr {$demand + $gx1 - $gx0}]
      }
      dict set usage $layer_name [list $demand $capacity]
    }
  }
  set line [format "%-14s" $name]
  dict for {layer_name entry} $usage {
    lassign $entry demand capacity
    append line [format " %5.1f" [expr {100.0 * $demand / $capacity}]]
  }
  puts $line
}

write_report congestion {
  global_route -allow_congestion -congestion_report_file $report_dir/congestion_markers.rpt
  puts "Global-route usage in percent of track length per layer, bank channels"
  puts [format "%-14s%s" channel [join [lmap layer $congestion_layers {format " %5s" $layer}] ""]]
  set banks {}
  foreach inst [block_macros $sram_master] {
    lassign [bank_of [$inst getName]] side index half
    dict lappend banks ${side}_bank_$index [$inst getBBox]
  }
  foreach bank [lsort [dict keys $banks]] {
    lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $banks $bank]] west east
    channel_usage $bank [$west xMax] [$west yMin] [$east xMin] [$west yMax]
  }
}

# Checks that fail the stage
# check_setup also lists endpoints whose only bound is a set_max_delay from an
# unclocked port, so an endpoint fails only when no timing path reaches it.
# Unused spare flops have their clock and data tied low until an ECO takes
# them, so their pins are counted apart and must be all that is unclocked.
set unconstrained {}
set spare_clock_pins 0
foreach line [split $setup_check \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin_name]} {
    if {[is_spare $pin_name]} {
      if {[string match */CLK $pin_name]} {
        incr spare_clock_pins
      }
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength [find_timing_paths -to $pin -path_delay max]] == 0} {
      lappend unconstrained $pin_name
    }
  }
}
if {[llength $unconstrained] > 0} {
  error "[llength $unconstrained] timing endpoints are unconstrained, such as [lindex $unconstrained 0]"
}
if {[regexp {There are ([0-9]+) unclocked} $setup_check -> unclocked] && $unclocked > $spare_clock_pins} {
  error "[expr {$unclocked - $spare_clock_pins}] register pins other than the spare flops' have no clock"
}
if {[regexp {no clock} $setup_check]} {
  error "some registers have no clock, see $report_dir/unconstrained.rpt"
}
