# Shared steps of the metal-only change and its repair

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Unused spares by kind
# A spare is unused while every input is on its group's tie net and its
# output is open.
proc unused_spares {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name [$inst getName]]
    if {![regexp "^${::spare_prefix}(g\[0-9\]+)_(\[a-z0-9\]+)_\[0-9\]+\$" $name -> group kind]} {
      continue
    }
    set unused 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || [plain_name [$net getName]] ne "${::spare_prefix}${group}_low")} {
        set unused 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set unused 0
      }
    }
    if {$unused} {
      dict lappend found $kind $inst
    }
  }
  return $found
}

# The instance nearest a place, Manhattan between centres, the first of
# equals, as {instance distance}, or nothing for an empty list
proc nearest_inst {insts place} {
  lassign $place x0 y0
  set best {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  return $best
}

# Touched nets lose their wires and are routed again; any router violation
# left stops the stage.
proc route_touched {touched report what} {
  foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::report_dir/${report}_drc.rpt \
    -bottom_routing_layer $::signal_min_layer -top_routing_layer $::signal_max_layer -verbose 1
  drt::check_drc -output_file $::report_dir/${report}_check_drc.rpt
  if {![file exists $::report_dir/${report}_check_drc.rpt] || [file size $::report_dir/${report}_check_drc.rpt] > 0} {
    error "router violations after $what, see $::report_dir/${report}_check_drc.rpt"
  }
}

# Final database of a stage
proc write_layout {database} {
  write_db $::layout_dir/$database.odb
  write_def $::layout_dir/6_final.def
  write_verilog -remove_cells [concat [list $::tap_master] $::fill_masters] $::layout_dir/6_final.v
  extract_routed $::layout_dir/$database.spef
}
