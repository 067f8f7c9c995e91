# Damage to the spares that a change takes, after metrics_damage.tcl
set block [ord::get_db_block]

# Every delay spare in the upper half of the core drives a net of its own, as
# a change would leave it. The spares stay in the base layers, so the reach
# over every spare still holds, and only the reach to an unused one falls short.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set taken 0
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}g*_delay_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < $middle} {
    continue
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [odb::dbNet_create $block damage_taken_$taken]
    }
  }
  incr taken
}
if {$taken == 0} {
  error "the damage found no delay spare in the upper half of the core"
}
