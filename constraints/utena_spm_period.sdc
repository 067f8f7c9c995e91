# Core clock period (ps)
# A speed grade's constraints set core_period before they read the base's,
# and every bound that follows from the period is written in terms of it.
if {![info exists core_period]} {
  set core_period 941
}
