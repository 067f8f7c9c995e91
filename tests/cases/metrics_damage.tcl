# Damage to the final database, in memory, so that each metric must fail
set block [ord::get_db_block]
set db [ord::get_db]

# Four extra PHYs push utilization out of its window
set phy [$db findMaster $phy_master]
for {set i 0} {$i < 4} {incr i} {
  odb::dbInst_create $block $phy damage_phy_$i
}

# Every LVT cell becomes its SLVT twin
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_L $name] && $name ne $tap_master && $name ni $fill_masters} {
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

# One register clocked from the root, and one behind twelve more buffers
set registers [get_cells -filter "ref_name =~ SDFH*" [all_registers -cells -clock [get_clocks $core_clock]]]
set early_pin [get_pins -of_objects [lindex $registers 0] -filter "is_clock"]
set early_iterm [$block findITerm [get_full_name $early_pin]]
$early_iterm disconnect
$early_iterm connect [[$block findBTerm $core_clock] getNet]
set late_pin [get_pins -of_objects [lindex $registers 1] -filter "is_clock"]
for {set i 0} {$i < 12} {incr i} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [get_full_name $late_pin]] \
    -buffer_name damage_buffer_$i -net_name damage_net_$i
}
estimate_parasitics -placement

# More hold buffers than the target allows
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
for {set i 0} {$i < 3001} {incr i} {
  odb::dbInst_create $block $buffer hold[expr {900000 + $i}]
}

# One SRAM clocked around its gate
set bypassed [$block findInst u_store/u_right_bank_2/u_sram_odd/u_ram]
set bypassed_clock [$bypassed findITerm clk]
set gate_clock [[[$block findInst [sram_gate_name $bypassed]] findITerm CLK] getNet]
$bypassed_clock disconnect
$bypassed_clock connect $gate_clock
