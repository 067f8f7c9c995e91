# Damage to the shift timing, in memory, so that the scan timing check must
# fail on exactly the segments below. Sourced once the chains are traced.

proc damage_flop {chain index} {
  set flops [dict get $::chains $chain]
  if {[llength $flops] <= $index} {
    error "the damage needs chain $chain to hold more than $index flops"
  }
  return [[lindex $flops $index] getName]
}

# The last flop of chain 0 loses its clock, as behind a gate that the timer
# holds shut, which leaves both the hop into it and its path to scan_out[0]
# untimed
set_case_analysis 0 [timer_pin [damage_flop 0 [expr {[llength [dict get $chains 0]] - 1}]]/CLK]

# Hop 10 of chain 4 is cut
set_false_path -to [timer_pin [damage_flop 4 10]/SI]

# The first segment of chain 8 keeps its setup check and loses its hold check
set_false_path -hold -from [get_ports {scan_in[8]}]

# Hop 5 of chain 2 must take 20 ns at least, so its hold check fails
set_min_delay 20000 -to [timer_pin [damage_flop 2 5]/SI]
