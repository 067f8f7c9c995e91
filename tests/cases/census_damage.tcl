# Damage to the final database, in memory, so that the census cannot add up
set block [ord::get_db_block]

# The first logic cell of synthesis loses its netlist name
foreach inst [$block getInsts] {
  if {[regexp {^_[0-9]+_$} [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
    $inst rename damage_logic
    break
  }
}
