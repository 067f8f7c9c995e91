source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] metal_eco_procs.tcl]

# Metal-only change on the routed base
# The change description names new flops and gates by kind, the base nets
# they read and the base pins that move to new nets. Each new cell is an
# unused spare of its kind near the pins it joins; no cell is added, removed,
# moved or resized, and only the touched nets are routed again.
set ::clock_tree_built 1
set_thread_count $threads
read_corner_libraries
read_db $::env(ECO_START_DB)
read_constraints
file mkdir $report_dir
set_propagated_clock [all_clocks]
read_spef -corner slow [file rootname $::env(ECO_START_DB)].spef
read_spef -corner fast [file rootname $::env(ECO_START_DB)].spef
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer

set block [ord::get_db_block]
set db [ord::get_db]

# Names as the netlists print them
set instances {}
foreach inst [$block getInsts] {
  dict set instances [plain_name [$inst getName]] $inst
}
set nets {}
foreach net [$block getNets] {
  dict set nets [plain_name [$net getName]] $net
}

proc inst_named {name} {
  if {![dict exists $::instances $name]} {
    error "the change names $name, which the base does not hold"
  }
  return [dict get $::instances $name]
}

# Change description
set flops {}
set gates {}
set connections {}
foreach line [split [exec python3 [file join [file dirname [info script]] .. scripts eco_change_tcl.py] $::env(ECO_CHANGE)] \n] {
  switch [lindex $line 0] {
    flop { lappend flops [lrange $line 1 end] }
    gate { lappend gates [lrange $line 1 end] }
    connect { lappend connections [lrange $line 1 end] }
    default { error "unread line of the change: $line" }
  }
}
puts "Change: [llength $flops] flops, [llength $gates] gates, [llength $connections] base pins moved"

set free_spares [unused_spares]

# Where each new cell should sit
# A new cell sits at the weighted mean of the pins it joins whose places are
# known. A base driver with little setup slack weighs eight times more, so
# that the new load on it stays short and the spare drives the long wire.
# Two passes let the first cells see where the later ones went.
set critical_slack 400.0

proc net_driver_place {name} {
  if {[dict exists $::placed_driver $name]} {
    return [list [dict get $::placed_driver $name]]
  }
  if {![dict exists $::nets $name]} {
    return {}
  }
  foreach iterm [[dict get $::nets $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set place [inst_center $inst]
      set slack [get_property [get_pins [plain_name [$inst getName]]/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $slack] && $slack < $::critical_slack} {
        return [lrepeat 8 $place]
      }
      return [list $place]
    }
  }
  return {}
}

proc load_places {name} {
  set places {}
  foreach connection $::connections {
    lassign $connection instance pin old_net new_net
    if {$new_net eq $name} {
      lappend places [inst_center [inst_named $instance]]
    }
  }
  foreach flop $::flops {
    lassign $flop register kind d qn reference
    if {$d eq $name && [dict exists $::chosen $register]} {
      lappend places [inst_center [dict get $::chosen $register]]
    }
  }
  foreach gate $::gates {
    lassign $gate gate_name kind output pins
    if {[dict exists $::chosen $gate_name]} {
      foreach {pin net} $pins {
        if {$net eq $name} {
          lappend places [inst_center [dict get $::chosen $gate_name]]
        }
      }
    }
  }
  return $places
}

proc mean {places} {
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

proc nearest_spare {kind place taken} {
  set candidates {}
  if {[dict exists $::free_spares $kind]} {
    foreach inst [dict get $::free_spares $kind] {
      if {$inst ni $taken} {
        lappend candidates $inst
      }
    }
  }
  set best [nearest_inst $candidates $place]
  if {$best eq ""} {
    error "no unused $kind spare is left"
  }
  return [lindex $best 0]
}

set chosen {}
set placed_driver {}
foreach pass {1 2} {
  set taken {}
  foreach flop $flops {
    lassign $flop register kind d qn reference
    if {$pass == 1} {
      set places [list [inst_center [inst_named [file dirname $reference]]]]
    } else {
      set places [concat [load_places $qn] [net_driver_place $d]]
    }
    set spare [nearest_spare $kind [mean $places] $taken]
    lappend taken $spare
    dict set chosen $register $spare
    dict set placed_driver $qn [inst_center $spare]
  }
  foreach gate $gates {
    lassign $gate name kind output pins
    set places [load_places $output]
    foreach {pin net} $pins {
      lappend places {*}[net_driver_place $net]
    }
    if {$places eq ""} {
      error "gate $name joins no pin with a known place"
    }
    set spare [nearest_spare $kind [mean $places] $taken]
    lappend taken $spare
    dict set chosen $name $spare
    dict set placed_driver $output [inst_center $spare]
  }
}

# Clock and scan chain of each new flop
# A new flop takes the clock leaf and scan enable of the nearest register on
# the same clock as the register it stands beside in the RTL, and goes just
# ahead of that register on its scan chain. The chain is cut at the
# register's scan input, since hold buffers may stand between it and the
# flop before.
proc clock_suffix {net} {
  regsub {^clknet_leaf_[0-9]+_} [plain_name [$net getName]] {} suffix
  return $suffix
}

proc nearest_register {spare reference} {
  set suffix [clock_suffix [[[inst_named [file dirname $reference]] findITerm CLK] getNet]]
  set candidates {}
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare [$inst getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [string match clknet_leaf_* [plain_name [$clock getName]]] && [clock_suffix $clock] eq $suffix} {
      lappend candidates $inst
    }
  }
  set best [nearest_inst $candidates [inst_center $spare]]
  if {$best eq ""} {
    error "no register on the clock of $reference"
  }
  return [lindex $best 0]
}

# New nets
# The new flops' outputs carry their registers' names, so that the crossing
# schemes that name the snapshot registers find them. A bit index becomes a
# suffix, since a name that ends in brackets is written to the netlist as a
# bit of a bus.
proc flop_net_name {register} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $register -> base index]} {
    return "${base}_qn_$index"
  }
  return ${register}_qn
}

set new_nets {}
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
      error "net $name exists already"
    }
    dict set ::new_nets $name $net
  }
  return [dict get $::new_nets $name]
}

set renamed {}
foreach flop $flops {
  lassign $flop register kind d qn reference
  dict set renamed $qn [flop_net_name $register]
}

proc change_net {name} {
  if {[dict exists $::renamed $name]} {
    set name [dict get $::renamed $name]
  }
  if {[dict exists $::nets $name] && ![dict exists $::new_nets $name]} {
    return [dict get $::nets $name]
  }
  return [new_net $name]
}

# Every net whose pins change loses its wires
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc take_spare {spare} {
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      $net setDoNotTouch 0
      touch $net
      $iterm disconnect
    }
  }
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[plain_name [$inst getName]] has no pin $pin"
  }
  $iterm connect $net
  touch $net
}

global_route -start_incremental

# Gates
foreach gate $gates {
  lassign $gate name kind output pins
  set spare [dict get $chosen $name]
  take_spare $spare
  foreach {pin net} $pins {
    join_pin $spare $pin [change_net $net]
  }
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      join_pin $spare [[$iterm getMTerm] getName] [change_net $output]
    }
  }
}

# Flops
set neighbours {}
foreach flop $flops {
  lassign $flop register kind d qn reference
  set spare [dict get $chosen $register]
  set neighbour [nearest_register $spare $reference]
  dict set neighbours $register $neighbour
  take_spare $spare
  join_pin $spare CLK [[$neighbour findITerm CLK] getNet]
  join_pin $spare SE [[$neighbour findITerm SE] getNet]
  join_pin $spare D [change_net $d]
  set output [change_net $qn]
  join_pin $spare QN $output

  set scan_input [$neighbour findITerm SI]
  set chain_net [$scan_input getNet]
  touch $chain_net
  $scan_input disconnect
  join_pin $neighbour SI $output
  join_pin $spare SI $chain_net
}

# Base pins that move to new nets
foreach connection $connections {
  lassign $connection instance pin old_net new_net
  set iterm [[inst_named $instance] findITerm $pin]
  if {[plain_name [[$iterm getNet] getName]] ne $old_net} {
    error "$instance/$pin is on [plain_name [[$iterm getNet] getName]], not on $old_net"
  }
  touch [$iterm getNet]
  $iterm disconnect
  join_pin [inst_named $instance] $pin [change_net $new_net]
}

# The change's own constraints name the new nets
read_sdc $::env(ECO_SDC)

# Touched tie nets kept from repair again
foreach {name net} $touched {
  if {[string match ${spare_prefix}*_low $name]} {
    $net setDoNotTouch 1
  }
}

# Record of the change
write_report metal_eco {
  puts [format "%-40s %-30s %-24s %s" "stands for" spare master "place (um)"]
  foreach {register neighbour} $neighbours {
    puts "$register shares the clock leaf of [plain_name [$neighbour getName]] and shifts into it"
  }
  foreach {name spare} $chosen {
    lassign [inst_center $spare] x y
    puts [format "%-40s %-30s %-24s %.1f %.1f" $name [plain_name [$spare getName]] [[$spare getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts "nets rerouted [dict size $touched]: [lsort [lmap {name net} $touched { plain_name $name }]]"
}

# Routing of the touched nets
route_touched $touched metal_eco "the change"
check_sram_gates metal_eco

# First routed layout
# Sign-off's timing run reads this DEF, and the repair stage then writes the
# final database.
write_layout 6_1_route
report_corners metal_eco
