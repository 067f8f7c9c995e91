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

# Missed targets, given as {name text ...}, split into report lines for those
# listed open and misses for the rest; returns {open_lines misses}. A damaged
# copy passes ignore_list 1, so that every target is seen to fail.
proc split_open_targets {default_key targets_missed ignore_list} {
  set open_rows {}
  if {!$ignore_list} {
    set open_rows [pending_open_names $default_key]
  }
  set open_lines {}
  set misses {}
  foreach {name miss} $targets_missed {
    if {$name in $open_rows} {
      lappend open_lines "open: $miss"
    } else {
      lappend misses $miss
    }
  }
  return [list $open_lines $misses]
}
