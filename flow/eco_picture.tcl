source [file join [file dirname [info script]] settings.tcl]

read_physical
read_def $::env(PICTURE_DEF)

# Rerouted nets and the spares that the change took, from the change's report
set report [read [set file [open $::env(ECO_REPORT)]]]
close $file
if {![regexp -line {^nets rerouted [0-9]+: (.*)$} $report -> rerouted]} {
  error "no rerouted nets in $::env(ECO_REPORT)"
}
set spares [regexp -all -inline -line "^\\S+ +(${spare_prefix}g\[0-9\]+_\[a-z0-9\]+_\[0-9\]+) " $report]
if {$spares eq ""} {
  error "no spare cells in $::env(ECO_REPORT)"
}

# Changed nets and used spares over the placed cells
foreach net $rerouted {
  select -type Net -name $net -highlight 0
}
foreach {line spare} $spares {
  select -type Inst -name $spare -highlight 1
}
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
save_image -width 1000 {*}$options \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
