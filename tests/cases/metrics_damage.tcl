# Damage to the final database, in memory, so that each metric must fail
set block [ord::get_db_block]
set db [ord::get_db]

# Four extra PHYs push utilization out of its window
set phy [$db findMaster $phy_master]
for {set i 0} {$i < 4} {incr i} {
  odb::dbInst_create $block $phy damage_phy_$i
}

# Every LVT cell but the spares becomes its SLVT twin
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_L $name] && $name ne $tap_master && $name ni $fill_masters && ![is_spare [$inst getName]]} {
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

# Spare groups, the first five by number: one moved into a PHY keep-out, one
# short of a NAND2, one with an INVx2, one with a NOR2 input off its tie net,
# one with a buffer unlocked. Every OR2 spare goes to the core's lower left
# corner, out of reach of the far registers.
set spare_groups {}
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}g(\[0-9\]+)_" [$inst getName] -> group]} {
    dict lappend spare_groups $group $inst
  }
}
set damaged_groups [lrange [lsort -dictionary [dict keys $spare_groups]] 0 4]
if {[llength $damaged_groups] < 5} {
  error "the damage needs five spare groups, the block has [dict size $spare_groups]"
}
lassign $damaged_groups moved short wrong loose unlocked

proc move_spare {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
}

set keepout [[lindex [block_macros $phy_master] 0] getBBox]
set x [$keepout xMin]
foreach inst [dict get $spare_groups $moved] {
  move_spare $inst $x [expr {[$keepout yMin] - [ord::microns_to_dbu [expr {$phy_halo / 2}]]}]
  incr x [[$inst getMaster] getWidth]
}

# The layout keeps its spare gates and tie nets from repair, which blocks
# these edits too, so the damage lifts that first.
foreach inst [$block getInsts] {
  if {[is_spare [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[is_spare [$net getName]]} {
    $net setDoNotTouch 0
  }
}
odb::dbInst_destroy [$block findInst ${spare_prefix}g${short}_nand2_1]
[$block findInst ${spare_prefix}g${wrong}_inv_0] swapMaster [$db findMaster INVx2_ASAP7_75t_L]
[[$block findInst ${spare_prefix}g${loose}_nor2_0] findITerm A] disconnect
[$block findInst ${spare_prefix}g${unlocked}_buf_0] setPlacementStatus PLACED

set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}g*_or2_* [$inst getName]]} {
    move_spare $inst [$core xMin] [$core yMin]
  }
}
