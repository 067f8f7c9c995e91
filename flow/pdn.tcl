source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
read_db $layout_dir/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing [expr {$strap_m5_pitch / 2 - $strap_m5_width}] \
  -pitch $strap_m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing [expr {$strap_m6_pitch / 2 - $strap_m6_width}] \
  -pitch $strap_m6_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing [expr {$strap_m7_pitch / 2 - $strap_m7_width}] \
  -pitch $strap_m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays between M6 and M7, and between M8 and M9, break the cut
# spacing rules of the kit, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $strap_m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_m8_m9_cut_pitch

# SRAM supply pins on M4, reached by the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

# PHY supply pins on M7, crossed by the M8 mesh
define_pdn_grid -name phy -voltage_domains CORE -macro -cells $phy_master \
  -halo [list $phy_halo $phy_halo $phy_halo $phy_halo]
add_pdn_connect -grid phy -layers {M7 M8}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $layout_dir/2_pdn.odb
