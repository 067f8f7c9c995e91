# Damage to the final database, in memory, so that the census cannot add up
set block [ord::get_db_block]

# The first logic cell of synthesis loses its netlist name
foreach inst [$block getInsts] {
  if {[regexp {^_[0-9]+_$} [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
    $inst rename damage_logic
    break
  }
}

# The first unused NAND2 spare leaves its tie net at input A, so the census
# must count it as used
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}g*_nand2_* [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm A] getNet] setDoNotTouch 0
    [$inst findITerm A] disconnect
    break
  }
}
