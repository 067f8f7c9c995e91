source [file join [file dirname [info script]] settings.tcl]

# Port budgets from the built tree
set ::clock_tree_built 1
open_corners 5_cts.odb
file mkdir $report_dir

set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# Routing layers
# M8 and M9 carry the supply mesh alone. The platform's flat adjustment of
# 0.25 leaves about 300 edges over capacity at the PHY pins, where the halo
# leaves few tracks, while the die as a whole uses 7% of its tracks; without
# it the route has no overflow.
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer

# Global route
# Without -allow_congestion an overflow that remains stops the stage here.
write_report global_route {
  global_route -congestion_report_file $report_dir/global_route_congestion.rpt -verbose
}
estimate_parasitics -global_routing
write_report global_route_before_repair {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -skip_vt_swap -skip_remap
set cells_before_hold [llength [[ord::get_db_block] getInsts]]
repair_hold path
set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before_hold}]
detailed_placement -max_displacement $detail_max_displacement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

# Routed database
write_db $layout_dir/5_1_global_route.odb

# Reports
report_corners global_route
report_size global_route $hold_buffers
