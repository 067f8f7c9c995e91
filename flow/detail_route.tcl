source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_corners 5_1_global_route.odb
file mkdir $report_dir

set_propagated_clock [all_clocks]

# Routing layers
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer

# PHY halo keep-outs
# The halo's obstructions are keep-outs, not metal, but the router treats
# them as wide metal, which needs 72 nm of spacing where the pin channels
# through the halo leave 48. Priced at the layer's own width they keep foreign
# wires out and let each PHY net run down its channel.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction getInstance] eq "NULL"} {
    $obstruction setEffectiveWidth [[[$obstruction getBBox] getTechLayer] getWidth]
  }
}

# Detailed route
# The ASAP7 technology LEF carries no antenna rules, so there is no antenna
# repair ahead of this step.
detailed_route -output_drc $report_dir/route_drc.rpt \
  -bottom_routing_layer $signal_min_layer -top_routing_layer $signal_max_layer \
  -verbose 1

# Routed database
write_db $layout_dir/5_2_route.odb
