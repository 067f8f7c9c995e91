# Standard cells of the routed block by cause
source [file join [file dirname [info script]] settings.tcl]

set threads 4
set_thread_count $threads

# Area ceiling, unless the layout's settings set their own
if {![info exists area_target]} {
  set area_target 11200
}

# Stage that added each hold buffer
# Only one database can be open at a time, so the earlier stages are read
# and cleared again before the final one is opened.
set hold_stages {placement 4_place.odb tree 5_cts.odb global_route 5_1_global_route.odb eco 5_3_eco.odb}
set hold_stage {}
set stages_dir $::env(CENSUS_STAGES)
foreach {stage database} $hold_stages {
  read_db $stages_dir/$database
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp $::hold_buffer_name $name] && ![dict exists $hold_stage $name]} {
      dict set hold_stage $name $stage
    }
  }
  ord::clear
}

set ::clock_tree_built 1
open_stage 6_final.odb
read_spef $layout_dir/6_final.spef
set_propagated_clock [all_clocks]
file mkdir $report_dir

# A damaged copy, to see the checks fail
if {[info exists ::env(CENSUS_DAMAGE)]} {
  foreach damage $::env(CENSUS_DAMAGE) {
    source $damage
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Instance names of the synthesized netlist
set netlist_cells 0
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s+(\S+)\s+\\?(\S+)\s*\($} $line -> master name] && [$db findMaster $master] ne "NULL"} {
    set in_netlist($name) 1
    incr netlist_cells
  }
}
close $file
if {$netlist_cells == 0} {
  error "no cell instances found in $netlist"
}

# Registers and macro clock groups from timing
foreach cell [all_registers -cells] {
  set is_register([get_full_name $cell]) 1
}
set macro_groups [macro_clock_groups]
set group_names {}
foreach {group pins registers lead} $macro_groups {
  lappend group_names $group
}
set macro_buffer_pattern "^([join $group_names |])_clock\[0-9\]*$"

proc is_buffer {master_name} {
  regexp {^(BUF|HB|INV|CKINV)} $master_name
}

# Spare cells by name and master, as {kind group}, or nothing for any other cell
set spare_masters [dict create tie $spare_tie_master]
foreach {kind master count} $spare_kinds {
  dict set spare_masters $kind $master
}

proc spare_of {inst} {
  set name [plain_name [$inst getName]]
  if {![is_spare $name] || ![regexp "^${::spare_prefix}g(\[0-9\]+)_(tie|(\[a-z0-9\]+)_\[0-9\]+)\$" $name -> group tail kind]} {
    return {}
  }
  if {$tail eq "tie"} {
    set kind tie
  }
  if {![dict exists $::spare_masters $kind] || [[$inst getMaster] getName] ne [dict get $::spare_masters $kind]} {
    return {}
  }
  return [list $kind $group]
}

# A spare is used once any input leaves its group's tie net or its output
# is connected.
proc spare_used {inst group} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return 1
      }
    } elseif {$net eq "NULL" || [$net getName] ne "${::spare_prefix}g${group}_low"} {
      return 1
    }
  }
  return 0
}

proc kind_of {inst} {
  set master_name [[$inst getMaster] getName]
  set name [plain_name [$inst getName]]
  set spare [spare_of $inst]
  if {$spare ne ""} {
    lassign $spare kind group
    if {$kind eq "tie"} {
      return spare_tie
    }
    return [expr {[spare_used $inst $group] ? "spare_used" : "spare_unused"}]
  }
  if {[string match ICG* $master_name]} {
    return clock_gate
  }
  if {[info exists ::is_register($name)]} {
    return [expr {[string match SDFH* $master_name] ? "scan_flop" : "register"}]
  }
  if {[string match TIE* $master_name]} {
    return tie
  }
  if {[regexp {^(input|output)[0-9]+$} $name] && [is_buffer $master_name]} {
    return port
  }
  if {[regexp {^scan_out_gate_[0-9]+$|^scan_enable_gate$} $name]} {
    return test_gate
  }
  if {([string match clkbuf_* $name] || [string match *_port_clock $name]) && [is_buffer $master_name]} {
    return clock_tree
  }
  if {[regexp $::macro_buffer_pattern $name] && [is_buffer $master_name]} {
    return macro_clock
  }
  if {[regexp $::hold_buffer_name $name] && [is_buffer $master_name]} {
    return hold
  }
  if {[regexp {^phy_split[0-9]*$} $name] && [is_buffer $master_name]} {
    return phy_split
  }
  if {[regexp {^rebuffer[0-9]+$} $name] && [is_buffer $master_name]} {
    return rebuffer
  }
  if {[regexp {^load_slew[0-9]+$} $name] && [is_buffer $master_name]} {
    return load_slew
  }
  if {[regexp {^remap[0-9]+$} $name]} {
    return remap
  }
  if {[info exists ::in_netlist($name)]} {
    return logic
  }
  return unclassified
}

# Pins that a hold buffer pads, found through the buffers and inverters it drives
proc padded_places {inst} {
  set places {}
  set queue [list $inst]
  set seen [dict create $inst 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        dict set places port 1
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        set master_name [[$next getMaster] getName]
        if {$master_name eq $::phy_master} {
          dict set places phy 1
        } elseif {$master_name eq $::sram_master} {
          dict set places sram 1
        } elseif {[is_buffer $master_name]} {
          if {![dict exists $seen $next]} {
            dict set seen $next 1
            lappend queue $next
          }
        } elseif {[string match SDFH* $master_name] && [[$load getMTerm] getName] eq "SI"} {
          dict set places scan_in 1
        } else {
          dict set places functional 1
        }
      }
    }
  }
  return [dict keys $places]
}

# Census
set kinds {
  logic        "synthesis logic"
  scan_flop    "scan flops (SDFH)"
  register     "other registers"
  clock_tree   "clock tree buffers"
  macro_clock  "macro clock buffers"
  clock_gate   "clock gates (ICG)"
  port         "port buffers"
  test_gate    "scan enable and scan-out gates"
  tie          "tie cells"
  rebuffer     "setup repair buffers"
  load_slew    "electrical repair buffers"
  remap        "logic rebuilt by setup repair"
  hold         "hold buffers"
  phy_split    "PHY input split buffers"
  spare_unused "spare cells, unused"
  spare_used   "spare cells, used"
  spare_tie    "spare tie cells"
  unclassified "unclassified"
}
foreach {kind label} $kinds {
  dict set counts $kind 0
  dict set areas $kind 0.0
  dict set slvt $kind 0
}
set places {phy sram port functional scan_in}
set place_labels {phy "PHY pin" sram "SRAM input" port "output port" functional "functional path" scan_in "scan-in hop"}
set stage_labels {placement placement tree "tree step" global_route "global route" eco ECO later later}
set stages [concat [dict keys $hold_stages] later]
foreach stage $stages {
  foreach place $places {
    dict set hold_table $stage $place 0
  }
}
set shared_reach 0
set examples {}
set used_spares {}
set total 0
set total_area 0.0
set total_slvt 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || $master_name in [concat [list $tap_master] $fill_masters]} {
    continue
  }
  set kind [kind_of $inst]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr total
  set total_area [expr {$total_area + $area}]
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  if {[string match *_SL $master_name]} {
    incr total_slvt
    dict incr slvt $kind
  }
  if {$kind eq "spare_used" && [llength $used_spares] < 5} {
    lappend used_spares [plain_name [$inst getName]]
  }
  if {$kind eq "unclassified" && [llength $examples] < 5} {
    lappend examples "[plain_name [$inst getName]] ($master_name)"
  }

  if {$kind eq "hold"} {
    set name [$inst getName]
    set stage [expr {[dict exists $hold_stage $name] ? [dict get $hold_stage $name] : "later"}]
    set reached [padded_places $inst]
    if {[llength $reached] > 1} {
      incr shared_reach
    }
    set place ""
    foreach candidate $places {
      if {$candidate in $reached} {
        set place $candidate
        break
      }
    }
    if {$place eq ""} {
      error "hold buffer [plain_name $name] pads no pin"
    }
    dict set hold_table $stage $place [expr {[dict get $hold_table $stage $place] + 1}]
  }
}

# Clock arrivals at the registers, macros left out
set clock_lines {}
foreach clock [list $core_clock $ring_clock] {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    error "no registers on $clock"
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend clock_lines [format "%-9s %9d %9.1f %9.1f %9.1f %9.1f" $clock [llength $arrivals] \
    [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

with_output_to_variable leads { report_macro_leads census $macro_groups }

# Add-up check
set misses {}
set classified [expr {$total - [dict get $counts unclassified]}]
if {$classified != $total} {
  lappend misses "kinds add up to $classified of $total cells, unclassified are [join $examples {, }]"
}
set hold_total [tcl::mathop::+ {*}[lmap stage $stages { tcl::mathop::+ {*}[dict values [dict get $hold_table $stage]] }]]
if {$hold_total != [dict get $counts hold]} {
  lappend misses "hold buffers by stage and place add up to $hold_total of [dict get $counts hold]"
}

# Release targets
# The cell count leaves the spares out and the area takes them in, as the
# release's targets do.
set spare_classes {spare_unused spare_used spare_tie}
set spare_cells [tcl::mathop::+ {*}[lmap kind $spare_classes { dict get $counts $kind }]]
set spare_area [tcl::mathop::+ {*}[lmap kind $spare_classes { dict get $areas $kind }]]
set counted_cells [expr {$total - $spare_cells}]
set targets_missed {}
if {$counted_cells > $cells_target} {
  lappend targets_missed cells_target \
    "standard cells without taps, fill and spares $counted_cells are over the target of $cells_target"
}
if {$total_area > $area_target} {
  lappend targets_missed area_target \
    [format "cell area with spares %.1f um2 is over the target of %.0f um2" $total_area $area_target]
}

# A target listed in the pending list (census:NAME) is reported as open.
# The damaged copy ignores the list.
source [file join [file dirname [info script]] pending.tcl]
lassign [split_open_targets census $targets_missed [info exists ::env(CENSUS_DAMAGE)]] open_lines target_misses
lappend misses {*}$target_misses

# Report
proc percent {part whole} {
  expr {$whole == 0 ? 0.0 : 100.0 * $part / $whole}
}

set lines {}
lappend lines "Standard cells of $design by cause, macros, tap cells and fill left out"
lappend lines ""
lappend lines [format "%-32s %8s %10s %8s %7s" kind cells "area um2" SLVT "SLVT %"]
foreach {kind label} $kinds {
  set count [dict get $counts $kind]
  lappend lines [format "%-32s %8d %10.1f %8d %7.1f" $label $count [dict get $areas $kind] \
    [dict get $slvt $kind] [percent [dict get $slvt $kind] $count]]
}
lappend lines [format "%-32s %8d %10.1f %8d %7.1f" total $total $total_area $total_slvt [percent $total_slvt $total]]
if {[llength $examples] > 0} {
  lappend lines "unclassified, such as [join $examples {, }]"
}

# Release figures
lappend lines ""
lappend lines [format "standard cells without taps, fill and spares %d (target at most %d)" \
  $counted_cells $cells_target]
lappend lines [format "cell area with spares %.1f um2, of which spares %.1f um2 (target at most %.0f um2)" \
  $total_area $spare_area $area_target]
lappend lines [format "spares %d: %d unused, %d used, %d tie cells" $spare_cells \
  [dict get $counts spare_unused] [dict get $counts spare_used] [dict get $counts spare_tie]]
if {[llength $used_spares] > 0} {
  lappend lines "used spares, such as [join $used_spares {, }]"
}
set summary $lines

lappend lines ""
lappend lines "Hold buffers by the stage that added them and the pin they pad"
lappend lines [format "%-14s%s %8s" stage [join [lmap place $places { format " %15s" [dict get $place_labels $place] }] ""] total]
foreach stage $stages {
  set row [dict get $hold_table $stage]
  if {$stage eq "later" && [tcl::mathop::+ {*}[dict values $row]] == 0} {
    continue
  }
  lappend lines [format "%-14s%s %8d" [dict get $stage_labels $stage] [join [lmap place $places { format " %15d" [dict get $row $place] }] ""] \
    [tcl::mathop::+ {*}[dict values $row]]]
}
lappend lines [format "%-14s%s %8d" total [join [lmap place $places {
  format " %15d" [tcl::mathop::+ {*}[lmap stage $stages { dict get $hold_table $stage $place }]]
}] ""] $hold_total]
lappend lines "A buffer is counted at the first of these pins that its chain reaches,"
lappend lines "left to right. $shared_reach buffers reach more than one kind of pin."

lappend lines ""
lappend lines "Clock insertion at the slow corner over the registers, in ps"
lappend lines [format "%-9s %9s %9s %9s %9s %9s" clock registers min mean max skew]
lappend lines {*}$clock_lines

lappend lines ""
lappend lines "Macro clock leads at the slow corner, in ps"
lappend lines {*}[split [string trimright $leads \n] \n]

# Verdict
set verdict [expr {[llength $misses] == 0 ? "CENSUS PASS" : "CENSUS FAIL"}]
lappend lines ""
lappend lines {*}$open_lines
foreach miss $misses {
  lappend lines "miss: $miss"
}
lappend lines $verdict

set report_file $report_dir/census.rpt
if {[info exists ::env(CENSUS_REPORT)]} {
  set report_file $::env(CENSUS_REPORT)
}
set report [open $report_file w]
puts $report [join $lines \n]
close $report

puts [join $summary \n]
foreach miss $misses {
  puts "miss: $miss"
}
puts $verdict
if {[llength $misses] > 0} {
  exit 1
}
