# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
set_thread_count 8

# Libraries
# The first file sets the time unit (ps), so the SRAM and PHY views in ns
# come last.
foreach vt {LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty views/slink_phy_ss.lib
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram7_256x256.lef
read_lef views/slink_phy.lef

# Cells left out
# DFFHQx4 has no scan twin, and scan flops come only from the layout's scan
# swap. Clock gates are not inferred, so the ones the RTL places are the only
# ones.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

# Threshold mix
# An SLVT cell is priced 15% above its LVT twin. That keeps SLVT near a fifth
# of the cells and leaves room under the 32% limit for repair in layout.
set_layout_estimate -figures {leak_price 0.15}

# Registers
# Keep every RTL register under its own name and polarity, constant and
# duplicated ones included, so that sign-off and equivalence can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator /

# Design
read_rtl -top utena_spm {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
report_self_check > $out_dir/self_check.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/utena_spm.v

# Summary
# Buffers and ties are left out of the logic cells, as sign-off counts them.
set standard [get_cells -filter "is_macro == false" *]
set logic [get_cells -filter "is_macro == false && is_buffer == false && ref_name !~ TIE*" *]
set slvt [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]
set registers [get_cells -filter "ref_name =~ DFF*" *]
set standard_area 0.0
foreach cell $standard { set standard_area [expr {$standard_area + [get_property $cell area]}] }
set macro_area 0.0
foreach cell [get_cells -filter "is_macro == true" *] { set macro_area [expr {$macro_area + [get_property $cell area]}] }
set estimate [open $out_dir/estimate.rpt]
regexp {slack (-?[0-9.]+)} [read $estimate] -> estimated_slack
close $estimate

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-26s %10d" "logic cells" [llength $logic]]
puts $summary [format "%-26s %10d" "standard cells" [llength $standard]]
puts $summary [format "%-26s %10d" "registers" [llength $registers]]
puts $summary [format "%-26s %10d" "macros" [llength [get_cells -filter "is_macro == true" *]]]
puts $summary [format "%-26s %10.1f" "standard cell area um2" $standard_area]
puts $summary [format "%-26s %10.1f" "macro area um2" $macro_area]
puts $summary [format "%-26s %10.1f" "total area um2" [expr {$standard_area + $macro_area}]]
puts $summary [format "%-26s %9.1f%%" "SLVT share of cells" [expr {100.0 * [llength $slvt] / [llength $standard]}]]
puts $summary [format "%-26s %10.1f" "estimated setup slack ps" $estimated_slack]
close $summary
