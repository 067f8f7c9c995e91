# Damage to the final database's timing, in memory, for a layout at 889 ps:
# the clk net into the tree is made slower, so that the latest register's
# insertion is 457 ps, over half of 889 ps and within half of 941 ps
set insertion_ps 457.0

# Latest clk arrival at the registers, macros left out as the check does
proc latest_insertion {} {
  set block [ord::get_db_block]
  set latest 0.0
  foreach pin [all_registers -clock_pins -clock [get_clocks $::core_clock]] {
    if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

set latest [latest_insertion]
if {$latest <= 0.0 || $latest >= $insertion_ps} {
  error "the damage needs a clk insertion below $insertion_ps ps, the block has $latest ps"
}

# Every load of the clk port takes the same extra wire delay at SS, where
# the check reads insertion. The assigned delay also changes the edge at the
# root, so the extra delay is corrected until the figure is met.
set port [get_ports $core_clock]
set wires {}
foreach load [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
  lappend wires $load [get_property $load arrival_max_rise]
}
set extra 0.0
for {set step 0} {$step < 5 && abs($insertion_ps - $latest) >= 0.05} {incr step} {
  set extra [expr {$extra + $insertion_ps - $latest}]
  foreach {load wire} $wires {
    set_assigned_delay -net -scene slow -max -from $port -to $load [expr {$wire + $extra}]
  }
  set latest [latest_insertion]
}
if {abs($insertion_ps - $latest) >= 0.05} {
  error "the damage left the clk insertion at $latest ps, not $insertion_ps ps"
}
