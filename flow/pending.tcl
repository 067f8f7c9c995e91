# Targets that stay missed are listed in signoff/pending as KEY:NAME, where
# KEY is the check's own (metrics, census) or the one that a derivative's
# checks name in PENDING_KEY (metrics-wide, census-fast). Sign-off leaves
# rows under other names than its own to the project.

# Names listed open under the check's key
proc pending_open_names {default_key} {
  set key $default_key
  if {[info exists ::env(PENDING_KEY)] && $::env(PENDING_KEY) ne ""} {
    set key $::env(PENDING_KEY)
  }
  set names {}
  set pending [open signoff/pending]
  foreach row [split [read $pending] \n] {
    if {[regexp "^${key}:(\\S+)" $row -> name]} {
      lappend names $name
    }
  }
  close $pending
  return $names
}
