# Layout settings for utena_spm, by stage

# Inputs
set design utena_spm
set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
set netlist $::env(LAYOUT_NETLIST)
set constraints $::env(LAYOUT_SDC)
set phy_lef $::env(PHY_LEF)
set phy_liberty $::env(PHY_LIB)
set threads 8

# Platform
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master fakeram7_256x256
set phy_master slink_phy
set sram_lef $platform/lef/$sram_master.lef
set sram_liberty $platform/lib/NLDM/$sram_master.lib
set cell_liberty_groups {AO_LVT INVBUF_LVT OA_LVT SIMPLE_LVT SEQ_LVT AO_SLVT INVBUF_SLVT OA_SLVT SIMPLE_SLVT SEQ_SLVT}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_low_master TIELOx1_ASAP7_75t_L
set and_master AND2x2_ASAP7_75t_L

# Floorplan
set target_utilization 0.53
set aspect_ratio 0.75
set core_margin 4.32
set channel_width 22.0
# Tiles stand back to back; the SRAMs' M4 obstructions count as wide metal and
# need 72 nm between neighbouring tiles.
set macro_spacing 0.072
set bank_rows 3
set bank_slots 4
# Bank tiles by row, north first, west to east. Each row is centred in its
# third of the core height.
set bank_slot_rows {
  {left_bank_0 left_bank_1 left_bank_2 left_bank_3}
  {left_bank_4 right_bank_4 {} {}}
  {right_bank_0 right_bank_1 right_bank_2 right_bank_3}
}
set bank_row_placement bands
# The left PHY stands in the north-west corner and the right PHY in the
# south-west corner.
set phy_placement corners
set sram_halo_x 1.08
set sram_halo_y 0.54
set phy_halo 8.0
set intake_width 16.0
set packer_width 20.0
set tap_distance 25
set row_min_width 14.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set ring_pin_span 40.0

# Power grid
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 10.8
set strap_m6_width 0.288
set strap_m6_pitch 10.8
set strap_m7_width 0.544
set strap_m7_pitch 21.6
set mesh_width 2.0
# A strap of each rail every 6 um, the densest at 2 um width, so that one
# passes within 0.7 um of the middles of the PHY supply pins
set mesh_pitch 6.0
set mesh_m8_offset 2.0
set mesh_m8_m9_cut_pitch 0.114
set strap_m6_m7_cut_pitch {0.34 0.08}

# Scan
set scan_enable_port scan_en
set test_mode_port test_mode
set core_chains 8
set ring_chain 8
set ring_clock ring_clk
set core_clock clk
set synchronizer_first_stage *stage1*
# Flops on which no chain may end once the tree's leaves order the chains,
# none in the base
set scan_end_excluded {}
set chain_balance 2

# Spare cells
# Groups of spare cells are placed over the standard-cell area after global
# placement, so that a metal-only change finds each kind within reach of every
# register. Every input of a group is tied to its own tie cell and every
# output is left open. No later stage may size, move, connect or remove them.
set spare_prefix spare_
set spare_reach 50.0
# The groups are planned on the registers of the global placement, which
# later stages move a little. The base plans them at the full reach.
set spare_plan_margin 0.0
# Kinds of a group as {kind master count}
set spare_kinds {
  flop  SDFHx1_ASAP7_75t_L  2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  inv   INVx1_ASAP7_75t_L   2
  and2  AND2x2_ASAP7_75t_L  1
  or2   OR2x2_ASAP7_75t_L   1
  ao22  AO22x1_ASAP7_75t_L  1
  buf   BUFx2_ASAP7_75t_L   1
  delay HB4xp67_ASAP7_75t_L 1
}
set spare_tie_master TIELOx1_ASAP7_75t_L

proc is_spare {name} {
  return [string match ${::spare_prefix}* [plain_name $name]]
}

# Placement
set dont_use_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* SDF* ICG*}
set signal_min_layer M2
set signal_max_layer M7
set supply_layers {M8 M9}
set place_density 0.60
set placed_utilization_min 0.48
set placed_utilization_max 0.65
set detail_max_displacement 20
set setup_uncertainty 28
set tree_setup_allowance 30

# Reports
set report_paths 10
# Standard cells without taps, fill and spares, the census's ceiling
set cells_target 68500
set congestion_layers {M2 M3 M4 M5 M6 M7}

# Shared steps

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# A chain must not end on a synchronizer's first stage, because the scan
# output would then be a second reader of a metastable flop, nor on a flop
# that matches one of the patterns given.
proc safe_end {chain {patterns {}}} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    set name [plain_name [[lindex $chain $i] getName]]
    set excluded 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {![string match $::synchronizer_first_stage $name] && !$excluded} {
      set last [lindex $chain $i]
      return [concat [lreplace $chain $i $i] [list $last]]
    }
  }
  error "a scan chain holds only synchronizer first stages"
}

# Net of a port, made where the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Bank macros are named u_store/u_left_bank_3/u_sram_odd/u_ram, or
# u_store/g_bank[3].u_left_bank/u_sram_odd/u_ram where a generate loop
# builds the banks. Returns {side index half}, or nothing for other names.
proc bank_of {name} {
  set name [plain_name $name]
  if {[regexp {u_(left|right)_bank_([0-9]+)/u_sram_(even|odd)/} $name -> side index half] ||
      [regexp {\[([0-9]+)\]\.u_(left|right)_bank/u_sram_(even|odd)/} $name -> index side half]} {
    return [list $side $index $half]
  }
  return {}
}

proc read_libraries {} {
  foreach group $::cell_liberty_groups {
    foreach file [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_SS_nldm_2*.lib*] {
      read_liberty $file
    }
  }
  read_liberty $::sram_liberty
  read_liberty $::phy_liberty
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::sram_lef
  read_lef $::phy_lef
}

# The constraints must match every object they name, so warnings from
# reading them stop the run here instead of passing silently.
proc read_constraints {} {
  with_output_to_variable log { read_sdc $::constraints }
  puts -nonewline $log
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $log]} {
    error "constraints $::constraints name objects that do not exist or do nothing"
  }
  source $::platform/setRC.tcl
}

proc open_stage {database} {
  set_thread_count $::threads
  read_libraries
  read_db $::layout_dir/$database
  read_constraints
}

proc macro_clock_pins {master} {
  return [lmap inst [block_macros $master] { string cat [plain_name [$inst getName]] /clk }]
}

proc block_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [plain_name [$inst getName]]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro $name has orientation [$inst getOrient], only R0 and MY are allowed"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
}

proc write_report {name command} {
  with_output_to_variable text { uplevel 1 $command }
  set file [open $::report_dir/$name.rpt w]
  puts -nonewline $file $text
  close $file
  puts -nonewline $text
  return $text
}

# Corners
set phy_fast_liberty $::env(PHY_FAST_LIB)

proc read_corner_libraries {} {
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach group $::cell_liberty_groups {
      foreach file [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${process}_nldm_2*.lib*] {
        read_liberty -corner $corner $file
      }
    }
    read_liberty -corner $corner $::sram_liberty
  }
  read_liberty -corner slow $::phy_liberty
  read_liberty -corner fast $::phy_fast_liberty
}

proc open_corners {database} {
  set_thread_count $::threads
  read_corner_libraries
  read_db $::layout_dir/$database
  read_constraints
}

# Clock tree
# Strong buffers near the root and smaller ones toward the leaves. A leaf
# drives at most 24 registers within 30 um, which the bank channels, the
# densest tiles at about one register per 2 um2, fill in a 30 um stretch.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_tree_buffers {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_buffer BUFx12_ASAP7_75t_L
set phy_port_leaf_buffer BUFx8_ASAP7_75t_L
set clock_row_end_clearance 3.0
set clock_cluster_size 24
set clock_cluster_diameter 30
set clock_wire_layer M5
# The tree is built to 30 ps of skew instead of 60. The cost array's gated
# row sums share little clock path with the ungated group select and results
# that launch into and take from them, so OCV takes about 5% of both
# insertions from those paths and the tree's own skew comes on top. On the
# layouts of the release 1.6 RTL a 60 ps tree left the select path at 17 ps
# of setup after the ECO (run R65) and a 30 ps tree at 33 ps (run R67).
set clock_max_skew 30
set sram_clock_lead 40
# Registers that may move to an earlier leaf after the tree, none in the base
set late_launch_moves 0
set phy_clock_lead 68
# Lead that the tree step adds to a PHY's aim for what the routed wires take
# back, none in the base
set phy_lead_allowance 0
# An SRAM lead short of its aim costs hold padding at the SRAM inputs, about
# one hold cell for each input left under 30 ps of FF hold on the routed
# wires. With a weight above 1 the tuning counts a shortfall that many times
# over, so that it takes a lead past the aim before one short of it. The base
# keeps 1, the nearest lead on either side.
set sram_lead_short_weight 1.0
# A buffer below x4 drives two SRAM clock pins with an edge over the 320 ps
# slew limit at SS, so the lead is set by the tree net it hangs on instead.
set macro_clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# Each macro buffer hangs on the tree through a tap buffer beside the tree
# net's driver. Hung directly, a PHY's buffer can take a long wire onto a tree
# net two levels up, which makes every register below it late: the base of
# the release 1.6 RTL came to 82.4 ps of register skew that way (run R64),
# and to 46.5 ps with the taps (run R65).
set macro_tap_buffer BUFx6f_ASAP7_75t_L

# SRAM clock gates
# Each SRAM takes its clock from a gate of its own beside the clock pin. The
# pin loads 25 fF, where ICGx1 gives about 325 ps of slew at SS and sign-off
# allows clock pins 60 ps at TT. ICGx5 gives about 45 ps there.
set sram_gate_cell ICGx5_ASAP7_75t_L
# Clock-to-output of that gate at SS, for the tree preview in placement
set sram_gate_delay 45

proc sram_gate_name {macro} {
  return [string map {/u_ram /u_gate/u_icg} [plain_name [$macro getName]]]
}

# The pins that the tree drives for a group of macro clock pins: an SRAM's
# gate, a PHY's own pin
proc macro_clock_loads {pins} {
  set block [ord::get_db_block]
  return [lmap pin $pins {
    set macro [[$block findITerm $pin] getInst]
    if {[[$macro getMaster] getName] eq $::sram_master} {
      string cat [sram_gate_name $macro] /CLK
    } else {
      set pin
    }
  }]
}

# Every SRAM clock pin must hang alone on its own gate's output, and the gate
# on a clock net. Returns one line for each pin that does not.
proc sram_gate_misses {} {
  set block [ord::get_db_block]
  set misses {}
  foreach macro [block_macros $::sram_master] {
    set pin [plain_name [$macro getName]]/clk
    set own [sram_gate_name $macro]
    set net [[$macro findITerm clk] getNet]
    if {$net eq "NULL"} {
      lappend misses "$pin is not connected"
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [plain_name [[$iterm getInst] getName]]
      }
    }
    if {$drivers ne [list $own] || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      lappend misses "$pin on net [$net getName] is driven by {$drivers}, not by $own alone"
      continue
    }
    set gate [$block findInst $own]
    set clock [[$gate findITerm CLK] getNet]
    if {![string match ICG* [[$gate getMaster] getName]] || $clock eq "NULL" || [$clock getSigType] ne "CLOCK"} {
      lappend misses "$own is no clock gate on a clock net"
    }
  }
  return $misses
}

proc check_sram_gates {stage} {
  set misses [sram_gate_misses]
  foreach miss $misses {
    puts "SRAM gate: $miss"
  }
  if {[llength $misses] > 0} {
    error "$stage: [llength $misses] SRAM clock pins are not driven through their own gates"
  }
  puts "$stage: each of [llength [block_macros $::sram_master]] SRAM clock pins is driven through its own gate"
}

proc register_clock_pins {points} {
  set clock_pins {}
  # Ports among the startpoints, such as the test controls, have no clock pin.
  set pins [lmap point $points {
    if {[get_property $point is_port]} continue
    set point
  }]
  foreach cell [get_cells -of_objects $pins] {
    if {![[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
      lappend clock_pins {*}[get_pins -of_objects $cell -filter "is_clock"]
    }
  }
  return $clock_pins
}

# Register clock pins below a gated clock net, through the tree's buffers
proc gated_register_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        lappend found {*}[gated_register_pins [[$inst findITerm Y] getNet]]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [plain_name [$inst getName]]/CLK
      }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Macro clock groups as {name clock_pins registers lead}: each bank's two
# SRAMs with the registers that drive their inputs, and each PHY with its
# registers that launch pop and lane_ctrl.
proc macro_clock_groups {} {
  set banks {}
  foreach inst [block_macros $::sram_master] {
    set pin [plain_name [$inst getName]]/clk
    lassign [bank_of $pin] side index half
    dict lappend banks ${side}_bank_$index $pin
  }
  set groups {}
  dict for {bank pins} $banks {
    set inputs [get_pins -of_objects [get_cells -of_objects [get_pins $pins]] -filter "direction == input && is_clock == false"]
    set registers [register_clock_pins [get_fanin -to $inputs -startpoints_only]]
    lappend groups $bank $pins $registers $::sram_clock_lead
  }
  # The lead of a PHY counts from the registers that launch pop and lane_ctrl,
  # because setup into the PHY is the narrow side of its window.
  foreach inst [block_macros $::phy_master] {
    set phy [plain_name [$inst getName]]
    set port_pins [get_fanin -to [get_pins "$phy/pop $phy/lane_ctrl*"] -startpoints_only]
    lappend groups $phy [list $phy/clk] [register_clock_pins $port_pins] $::phy_clock_lead
  }
  return $groups
}

# Macro leads at the slow corner
proc report_macro_leads {stage groups} {
  write_report ${stage}_macro_clocks {
    puts [format "%-14s %-22s %-20s %9s %9s %9s %9s" group "tree net" buffer registers macro lead aim]
    foreach {group pins registers lead} $groups {
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex [macro_clock_loads $pins] 0]]] -filter "direction == output"]
      set buffer [get_cells -of_objects $driver]
      set input [get_pins -of_objects $buffer -filter "direction == input"]
      set register_arrival [mean_arrival $registers]
      set macro_arrival [mean_arrival [get_pins $pins]]
      puts [format "%-14s %-22s %-20s %9.1f %9.1f %9.1f %9.1f" $group \
        [get_full_name [get_nets -of_objects $input]] [get_property $buffer ref_name] \
        $register_arrival $macro_arrival [expr {$register_arrival - $macro_arrival}] $lead]
    }
  }
}

# Hold repair
# The platform's hold cells are barred with every other *xp* cell, which are
# too weak for general use. They are freed for hold repair alone, where one of
# them replaces a chain of two or three BUFx2.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Names of the cells that hold repair and the ECO's PHY input padding add
set hold_buffer_name {^(hold|phy_pad_)[0-9]+$}

# PHY input paths
# The ECO chooses the padding of each PHY input itself, so hold repair before
# it leaves the nets from the launching register to the pin alone, and the
# ECO's own hold repair only the net at the pin. A hold cell between the last
# inverter and the pin drove the 7 fF pin with a slow edge and took 75 ps of
# setup at SS for 20 ps of hold at FF.
proc phy_input_nets {{scope path}} {
  set nets {}
  foreach inst [block_macros $::phy_master] {
    set phy [plain_name [$inst getName]]
    foreach pin [get_pins "$phy/pop $phy/lane_ctrl*"] {
      set net [get_nets -of_objects $pin]
      lappend nets $net
      while {$scope eq "path" && [set driver [get_pins -quiet -of_objects $net -filter "direction == output"]] ne ""} {
        set cell [get_cells -of_objects $driver]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {![regexp {^(HB|BUF|INV)} [get_property $cell ref_name]] || [llength $inputs] != 1} {
          break
        }
        set net [get_nets -of_objects $inputs]
        lappend nets $net
      }
    }
  }
  return $nets
}

# Padding that the ECO tries at each PHY input, nearest the register first
# The SLVT hold cells lose less of their delay from SS to FF than the LVT
# ones (HB4xp67: 64 to 35 ps against 79 to 40 ps), so they cost less setup
# for the same hold.
set phy_pad_options {}
foreach count {0 1 2} {
  set lead [lrepeat $count HB4xp67_ASAP7_75t_SL]
  foreach last {{} HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL} {
    lappend phy_pad_options [concat $lead $last]
  }
}
set phy_pad_options [lsort -unique $phy_pad_options]
set phy_split_buffer BUFx4_ASAP7_75t_L
set phy_extra_pads {{} HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL}

# A cell's master and its twin of the other threshold, where the kit has one
proc threshold_twins {master} {
  if {[regexp {^(.*)_ASAP7_75t_(S?L)$} $master -> base threshold]} {
    set twin ${base}_ASAP7_75t_[expr {$threshold eq "L" ? "SL" : "L"}]
    if {[[ord::get_db] findMaster $twin] ne "NULL"} {
      return [list $master $twin]
    }
  }
  return [list $master]
}

# Hold buffers on the path into a PHY pin, nearest the pin first
proc phy_path_hold_buffers {pin} {
  set found {}
  set net [get_nets -of_objects $pin]
  while {[set driver [get_pins -quiet -of_objects $net -filter "direction == output"]] ne ""} {
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {![regexp {^(HB|BUF|INV)} [get_property $cell ref_name]] || [llength $inputs] != 1} {
      break
    }
    if {[regexp {^(hold|phy_pad_)} [get_full_name $cell]] && [llength [get_pins -of_objects $net -filter "direction == input"]] == 1} {
      lappend found $cell
    }
    set net [get_nets -of_objects $inputs]
  }
  return $found
}

proc repair_hold {scope args} {
  set held [phy_input_nets $scope]
  set_dont_touch $held
  unset_dont_use $::hold_cells
  repair_timing -hold {*}$args
  set_dont_use $::hold_cells
  unset_dont_touch $held
}

# Routing
set clock_min_layer M4

# ECO
# The last repair on extracted wires aims 33 ps of setup and 12.5 ps of hold
# beyond the constraints' uncertainties, for the release's 30 ps and 8.7 ps at
# sign-off. Sign-off times FF with minimum RC and the flow reads one set of
# extraction rules at both corners. On run R31 sign-off read the worst setup
# between 3 ps worse and 2 ps better than the flow, so the setup aim is the
# goal plus 3 ps; on run R28 sign-off read FF hold 3.2 ps worse than the flow
# (at an SRAM input). The hold
# padding may not take setup below 20 ps, because without that bound it once
# took the worst setup from 27.1 to 4.4 ps for 5 ps of hold.
set eco_setup_margin 33.0
# The ECO moves a clock gate whose registers arrive 15 ps after the mean
# register to the leaf within reach that brings them nearest the mean, and
# where there is none, gives it the stronger size that does, as in the speed
# grade of release 1.5
set late_gate_margin 15.0
set late_gate_to_mean 1
set late_gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set eco_setup_keep 20.0
set eco_hold_margin 12.5
set hold_uncertainty 8
set sram_hold_allowance 7.5

# PHY input hold
# Hold that the ECO keeps at each PHY input when it chooses that input's
# padding and thresholds on the routed wires. Sign-off read the PHY inputs'
# FF hold 1.1 ps worse than the flow on run R28, so this stands for 8.7 ps
# there with a little to spare.
set phy_input_hold 10.5

# Threshold recovery
# After the ECO, cells go back from SLVT to LVT where setup keeps this much
# above the constraints. Recovery fills thousands of paths up to the margin,
# and on run R28, with 32 ps here, one of them read 28.8 ps at sign-off.
set recovery_setup_margin 35.0
set recovery_steps {60 40 25 15 8}

# Finish
set fill_masters {}
foreach threshold {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$threshold
  }
}
set extraction_rules $platform/rcx_patterns.rules

# Parasitics of the routed wires
# The platform has one set of rules, so both corners read the same file.
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  read_spef $spef
}

# Reports after the tree
proc report_corners {stage} {
  write_report ${stage}_timing {
    foreach corner {slow fast} {
      foreach side {max min} {
        puts "$corner $side"
        report_checks -path_delay $side -scenes $corner -format end -group_path_count 1 -digits 1
      }
    }
    report_tns -max -digits 1
    report_tns -min -digits 1
  }
  write_report ${stage}_paths {
    report_checks -path_delay max -scenes slow -group_path_count $::report_paths -sort_by_slack -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes fast -group_path_count $::report_paths -sort_by_slack -fields {slew cap fanout} -digits 1
  }
  write_report ${stage}_skew {
    report_clock_latency -digits 1
    report_clock_skew -digits 1
    report_clock_skew -hold -digits 1
  }
}

# Size and threshold mix
proc report_size {stage {hold_buffers {}}} {
  set cells 0
  set fast_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in [concat [list $::tap_master] $::fill_masters]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr fast_cells
    }
  }
  write_report ${stage}_area {
    report_design_area
    report_cell_usage
    if {$hold_buffers ne ""} {
      puts "hold buffers added $hold_buffers"
    }
    puts [format "SLVT %d of %d cells, %.1f%%" $fast_cells $cells [expr {100.0 * $fast_cells / $cells}]]
  }
}

# Derivative layouts
# A derivative names its own settings file in LAYOUT_SETTINGS. It is read
# last, so that it overrides the values above where its outline differs.
if {[info exists ::env(LAYOUT_SETTINGS)] &&
    [file normalize $::env(LAYOUT_SETTINGS)] ne [file normalize [info script]]} {
  source $::env(LAYOUT_SETTINGS)
}
