# Damage to the bump file, in memory: each rail keeps only its first point
foreach net [dict keys $points] {
  dict set points $net [lrange [dict get $points $net] 0 0]
}
