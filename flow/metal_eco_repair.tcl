source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] metal_eco_procs.tcl]

# Repair of the metal-only change on sign-off's extraction
# The router's extraction reads the base 8 to 10% off sign-off's, and the
# base's parasitics hold none of the rewired nets, so the change is timed on
# the parasitics of a sign-off timing run of its first routed layout. A hold
# miss is padded with an unused spare hold cell beside its endpoint; a setup
# miss cannot be mended with spares and stops the stage.
set ::clock_tree_built 1
set_thread_count $threads
read_corner_libraries
read_db $layout_dir/6_1_route.odb
read_constraints
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
foreach {corner file} {slow SS fast FF} {
  set spef $::env(ECO_TIMING_OUT)/parasitics/$file.spef
  if {![file exists $spef]} {
    error "no parasitics $spef from the sign-off timing run"
  }
  read_spef -corner $corner $spef
}
report_corners metal_eco_signoff

set block [ord::get_db_block]

# Aims on sign-off's parasitics: the release's setup goal, and its hold goal
# with a picosecond in hand
set setup_aim 30.0
set hold_aim 9.7

set setup [sta::worst_slack -max]
if {$setup < $setup_aim} {
  report_checks -path_delay max -scenes slow -digits 1
  error [format "setup %.1f ps on sign-off's parasitics is under %.1f ps, which spares cannot mend" $setup $setup_aim]
}

# Hold misses
set padded {}
set touched {}
set pads 0
global_route -start_incremental
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -sort_by_slack -slack_max $hold_aim] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {$name in $padded} {
    continue
  }
  lappend padded $name
  set slack [get_property $path slack]
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]

  set free [unused_spares]
  lassign [nearest_inst [expr {[dict exists $free delay] ? [dict get $free delay] : {}}] [inst_center $inst]] best best_distance
  if {$best eq "" || $best_distance > $spare_reach * [$block getDbUnitsPerMicron]} {
    error [format "hold %.1f ps at %s and no spare hold cell within reach" $slack $name]
  }
  puts [format "Hold %.1f ps at %s: padded with %s" $slack $name [plain_name [$best getName]]]
  $best setDoNotTouch 0
  foreach spare_pin [$best getITerms] {
    if {[$spare_pin isInputSignal]} {
      set tie [$spare_pin getNet]
      $tie setDoNotTouch 0
      dict set touched [$tie getName] $tie
      $spare_pin disconnect
      $tie setDoNotTouch 1
    }
  }
  set pad_net [odb::dbNet_create $block "eco_pad_$pads"]
  incr pads
  $iterm disconnect
  $iterm connect $pad_net
  foreach spare_pin [$best getITerms] {
    if {[$spare_pin isInputSignal]} {
      $spare_pin connect $net
    } elseif {[$spare_pin isOutputSignal]} {
      $spare_pin connect $pad_net
    }
  }
  dict set touched [$net getName] $net
  dict set touched [$pad_net getName] $pad_net
}

write_report metal_eco_repair {
  puts [format "setup %.1f ps, hold %.1f ps on sign-off's parasitics; %d hold pads" $setup [sta::worst_slack -min] $pads]
}

if {$pads > 0} {
  route_touched $touched metal_eco_repair "the hold pads"
}

check_sram_gates metal_eco_repair
write_layout 6_final
