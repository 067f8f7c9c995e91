source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_corners 5_3_eco.odb
file mkdir $report_dir

set_propagated_clock [all_clocks]

# Fill
filler_placement $fill_masters
global_connect
check_placement -verbose

# Final database
write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $layout_dir/6_final.v

# Parasitics
extract_routed $layout_dir/6_final.spef

# Reports
report_corners final
report_macro_leads final [macro_clock_groups]
report_size final
drt::check_drc -output_file $report_dir/final_drc.rpt
