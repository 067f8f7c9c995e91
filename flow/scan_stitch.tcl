source [file join [file dirname [info script]] settings.tcl]

open_stage 3_global.odb

set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes a net that drives nothing, with every cell that only fed it.
proc prune {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      prune $input
    }
  }
  odb::dbNet_destroy $net
}

proc port_x {name} {
  lassign [[$::block findBTerm $name] getFirstPinLocation] found x y
  return $x
}

# Domains from the constraints' clocks
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] none
  }
}
foreach clock [list $core_clock $ring_clock] {
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {![dict exists $scan_flops $name]} {
      continue
    }
    if {[dict get $scan_flops $name] ne "none"} {
      error "scan flop [plain_name $name] is clocked by both $core_clock and $ring_clock"
    }
    dict set scan_flops $name $clock
  }
}
set core_flops {}
set ring_flops {}
dict for {name clock} $scan_flops {
  set inst [$block findInst $name]
  set entry [concat [list $inst] [center $inst]]
  if {$clock eq $core_clock} {
    lappend core_flops $entry
  } elseif {$clock eq $ring_clock} {
    lappend ring_flops $entry
  } else {
    error "scan flop [plain_name $name] is clocked by neither $core_clock nor $ring_clock"
  }
}

# A chain runs north through the west half of its slice and back south
# through the east half, so it starts and ends near its pins on the south edge.
proc order_slice {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set west [lsort -integer -increasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
  set chain {}
  foreach flop [concat $west $east] {
    lappend chain [lindex $flop 0]
  }
  return $chain
}

# Core chains by slices of equal flop count, west to east
set core_flops [lsort -integer -index 1 $core_flops]
set chain_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chain_order [list $chain [port_x "scan_in\[$chain\]"]]
}
set chains {}
set count [llength $core_flops]
set slice 0
foreach entry [lsort -integer -index 1 $chain_order] {
  set first [expr {$slice * $count / $core_chains}]
  set last [expr {($slice + 1) * $count / $core_chains - 1}]
  dict set chains [lindex $entry 0] [safe_end [order_slice [lrange $core_flops $first $last]]]
  incr slice
}
dict set chains $ring_chain [safe_end [order_slice $ring_flops]]

# Stitch
set and_cell [$db findMaster $and_master]
set test_mode_net [port_net $test_mode_port]
dict for {chain flops} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst QN]
  }

  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    prune $old_net
  }
  set out_net [port_net "scan_out\[$chain\]"]
  set gate [odb::dbInst_create $block $and_cell "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $out_net
  lassign [[$block findBTerm "scan_out\[$chain\]"] getFirstPinLocation] found x y
  $gate setLocation $x [expr {$y + [[$block getCoreArea] yMin]}]
  $gate setPlacementStatus PLACED

  puts [format "Chain %d: %d flops, scan_in at x %.1f um" $chain [llength $flops] \
    [expr {[port_x "scan_in\[$chain\]"] / double([$block getDbUnitsPerMicron])}]]
}

# Tie removal
set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] != 1} {
  error "scan inputs are still tied low after stitching"
}
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $tie_net

global_connect

write_db $layout_dir/3_stitch.odb
