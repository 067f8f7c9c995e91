source [file join [file dirname [info script]] settings.tcl]

read_physical
read_def $::env(PICTURE_DEF)

# Rerouted nets and the spares that the change took, from the change's report
set report [read [set file [open $::env(ECO_REPORT)]]]
close $file
if {![regexp -line {^nets rerouted [0-9]+: (.*)$} $report -> rerouted]} {
  error "no rerouted nets in $::env(ECO_REPORT)"
}

# Changed nets alone
# Every other signal net loses its wires, in this session only, so the
# picture shows what the change rerouted, ending at the spares it took.
set keep {}
foreach net $rerouted {
  dict set keep $net 1
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [dict exists $keep [plain_name [$net getName]]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
