# Shift timing of every scan chain segment of a routed layout
source [file join [file dirname [info script]] settings.tcl]

set threads 4
set report_file $::env(SCAN_TIMING_REPORT)
file mkdir [file dirname $report_file]
file delete -force $report_file

proc finish {lines verdict} {
  set out [open $::report_file w]
  foreach line [concat $lines [list "SCAN TIMING $verdict"]] {
    puts $out $line
  }
  close $out
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Layout and shift constraints
# The port budgets count from the mean clock arrival that the constraints
# measure as they are read, so the parasitics must be in before them.
set ::clock_tree_built 1
set_thread_count $threads
read_corner_libraries
read_db $layout_dir/6_final.odb
read_spef $layout_dir/6_final.spef
foreach file $::env(SCAN_TIMING_SDC) {
  set constraints $file
  read_constraints
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Chains
# Each chain is traced back from its scan_out port, through the output gate's
# A input and any buffers and inverters that repair put on a hop, from each
# flop's QN to its SI, until the chain's own scan_in port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc chain_start {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return {}
}

proc trace_chain {chain} {
  set port [$::block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "the block has no port scan_out\[$chain\]"
  }
  set net [$port getNet]
  set flops {}
  set gate_passed 0
  while {1} {
    if {$net eq "NULL"} {
      error "chain $chain is open after [llength $flops] flops from its end"
    }
    set start [chain_start $net]
    if {$start ne ""} {
      if {$start ne "scan_in\[$chain\]"} {
        error "chain $chain starts at $start"
      }
      if {!$gate_passed || [llength $flops] == 0} {
        error "chain $chain has no output gate or no flop"
      }
      return [lreverse $flops]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "net [$net getName] of chain $chain has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      if {[lsearch -exact $flops $inst] >= 0} {
        error "chain $chain loops at [$inst getName]"
      }
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {!$gate_passed && [llength $flops] == 0 && [string match scan_out_gate_* [$inst getName]]} {
      set gate_passed 1
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain $chain passes $master [$inst getName]"
    }
  }
}

proc timer_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "the timer has no pin $name"
  }
  return $pin
}

set chains {}
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  dict set chains $chain [trace_chain $chain]
}

# Segments as {chain label launch endpoint launch_flop capture_flop}, where
# the launch is a flop or the scan_in port, and a port has no flop
set segments {}
dict for {chain flops} $chains {
  set previous "scan_in\[$chain\]"
  set previous_flop {}
  set label "first segment"
  set index 0
  foreach flop $flops {
    set input [timer_pin [$flop getName]/SI]
    lappend segments [list $chain $label $previous $input $previous_flop $flop]
    set previous [file dirname [get_full_name $input]]
    set previous_flop $flop
    set label "hop [incr index]"
  }
  lappend segments [list $chain "last segment" $previous [timer_pin "scan_out\[$chain\]"] $previous_flop {}]
}

# A damaged copy, to see the check fail
if {[info exists ::env(SCAN_TIMING_DAMAGE)]} {
  source $::env(SCAN_TIMING_DAMAGE)
}

# Worst path into each segment's end
set endpoints [lmap segment $segments { lindex $segment 3 }]
set found {}
foreach {corner process} {slow SS fast FF} {
  foreach {side check} {max setup min hold} {
    foreach end [find_timing_paths -to $endpoints -path_delay $side -corner $corner \
                   -group_path_count 10000000 -endpoint_path_count 1] {
      set key [list $process $check [get_full_name [get_property $end endpoint]]]
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} {
        continue
      }
      if {![dict exists $found $key] || $slack < [lindex [dict get $found $key] 1]} {
        dict set found $key [list [get_full_name [get_property $end startpoint]] $slack]
      }
    }
  }
}

# Verdict by segment
proc clock_missing {flop} {
  if {$flop eq ""} {
    return {}
  }
  set pin [timer_pin [$flop getName]/CLK]
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    return "[get_full_name $pin] is held at $value"
  }
  if {[llength [get_property $pin clocks]] == 0} {
    return "[get_full_name $pin] has no clock"
  }
  return {}
}

# The clock gate that feeds a flop's clock pin through the tree's buffers, if
# its enable is held at 0 in shift and only its test enable passes the clock
proc test_enabled_gate {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[dict exists $::gate_of_net $net]} {
      return [dict get $::gate_of_net $net]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set enable [timer_pin [$inst getName]/ENA]
      set gate {}
      if {[sta::pin_sim_logic_value $enable] eq "0" && [sta::pin_sim_logic_value [timer_pin [$inst getName]/SE]] eq "1"} {
        set gate [file dirname [get_full_name $enable]]
      }
      dict set ::gate_of_net $net $gate
      return $gate
    }
    if {![regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}
set gate_of_net {}

set lines {}
set untimed 0
set test_enabled 0
set violated 0
set worst {}
foreach segment $segments {
  lassign $segment chain label from endpoint launch_flop capture_flop
  set to [get_full_name $endpoint]
  foreach flop [list $launch_flop $capture_flop] {
    if {$flop ne "" && [test_enabled_gate $flop] ne ""} {
      incr test_enabled
      break
    }
  }
  set missing {}
  foreach process {SS FF} {
    foreach check {setup hold} {
      set key [list $process $check $to]
      if {![dict exists $found $key]} {
        lappend missing "$check at $process"
        continue
      }
      lassign [dict get $found $key] start slack
      # A flop's paths start at its output pin
      if {$start ne $from && [file dirname $start] ne $from} {
        lappend missing "$check at $process (worst path starts at $start)"
        continue
      }
      if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
        dict set worst $check [list $slack $process "chain $chain $label, $from to $to"]
      }
      if {$slack < 0} {
        incr violated
        lappend lines [format "violated: chain %d %s, %s to %s: %s at %s %.1f ps" \
          $chain $label $from $to $check $process $slack]
      }
    }
  }
  if {[llength $missing] > 0} {
    incr untimed
    set reasons {}
    foreach flop [list $launch_flop $capture_flop] {
      set reason [clock_missing $flop]
      if {$reason ne ""} {
        lappend reasons $reason
      }
    }
    lappend lines [format "untimed: chain %d %s, %s to %s: no %s%s" $chain $label $from $to \
      [join $missing ", no "] [expr {[llength $reasons] ? "; [join $reasons {; }]" : ""}]]
  }
}

# Summary
set flop_count 0
dict for {chain flops} $chains {
  incr flop_count [llength $flops]
}
set summary [list [format "%d chains, %d flops, %d segments, timed in shift at SS and FF" \
  [dict size $chains] $flop_count [llength $segments]]]
lappend summary "untimed segments: $untimed"
lappend summary "segments behind a clock gate that only its test enable opens in shift: $test_enabled"
lappend summary "violated checks: $violated"
foreach check {setup hold} {
  if {[dict exists $worst $check]} {
    lassign [dict get $worst $check] slack process where
    lappend summary [format "worst %s %.1f ps at %s, %s" $check $slack $process $where]
  } else {
    lappend summary "worst $check: no segment has one"
  }
}
set lines [concat $summary $lines]
finish $lines [expr {$untimed == 0 && $violated == 0 && [dict exists $worst setup] && [dict exists $worst hold] ? "PASS" : "FAIL"}]
