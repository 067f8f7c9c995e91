source [file join [file dirname [info script]] settings.tcl]

read_physical
set picture_width 1000
read_def $::env(PICTURE_DEF)

# Layout
save_image -width $picture_width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)

# Congestion estimate
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  lappend options -display_option [list Layers/[$layer getName] false]
}
save_image -width $picture_width {*}$options \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $::env(CONGESTION_PNG)
