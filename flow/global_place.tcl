source [file join [file dirname [info script]] settings.tcl]

open_stage 2_scan.odb

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer

global_placement -timing_driven -routability_driven -density $place_density

write_db $layout_dir/3_global.odb
