# Static drop of the floorplan's grid with the macro loads alone
source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/2_pdn.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set work_dir $layout_dir/floorplan_drop
file mkdir $work_dir $report_dir
set lines {}
set misses {}

# Budget
# The specification's budget: 2% of each rail at every pin, with each SRAM
# at 3 mW and each PHY at 30 mA.
set supply_volts 0.7
set drop_max_pct 2.0
set sram_watts 3.0e-3
set phy_amps 30.0e-3

# Layer resistance
# No Liberty is read, so that no cell power joins the macro loads. Without
# it the session's units are ohm and m, so they are set to the units of the
# platform's values (kohm per um) before these are read.
set_cmd_units -resistance 1kohm -distance 1um
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the analysis. They
# take the first entry of their table in the extraction rules, in kohm per um
# at the layer's minimum width, which the analysis turns into ohm per square.
set rules_file $platform/rcx_patterns.rules
set stream [open $rules_file]
set rules [read $stream]
close $stream
foreach level {8 9} {
  set layer [$tech findRoutingLayer $level]
  if {![regexp "\nMetal $level RESOVER 0\nDIST count \[0-9\]+ width (\[0-9.\]+)\n\\S+ \\S+ \\S+ (\[0-9.eE+-\]+)\n" \
      $rules -> width resistance]} {
    error "$rules_file has no resistance table for Metal $level"
  }
  if {round($width * $dbu) != [$layer getWidth]} {
    error "$rules_file gives Metal $level at $width um, [$layer getName] is [expr {[$layer getWidth] / double($dbu)}] um wide"
  }
  set_layer_rc -layer [$layer getName] -resistance $resistance
  lappend lines [format "%s: %.4g kohm/um at %g um, %.3f ohm per square" [$layer getName] $resistance $width \
    [expr {1000.0 * $resistance * $width}]]
}

# Feed points
# A bump file holds, for each rail, the points on the M9 straps under the
# bump pads, and the die it was made for.
set bumps_file $::env(BUMPS_FILE)
set stream [open $bumps_file]
set text [read $stream]
close $stream
set die [$block getDieArea]
set die_um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
if {![regexp {(?n)^# die (\S+) (\S+) (\S+) (\S+)$} $text -> x0 y0 x1 y1]} {
  error "$bumps_file does not say which die it was made for"
}
foreach recorded [list $x0 $y0 $x1 $y1] actual $die_um {
  if {abs($recorded - $actual) > 0.001} {
    error "$bumps_file was made for the die $x0 $y0 $x1 $y1, not [join $die_um] of $layout_dir/2_pdn.odb"
  }
}
set top_layer [$tech findRoutingLayer 9]
set points {}
foreach net {VDD VSS} {
  if {![regexp "(?n)^sources\\.$net = \\\[(.*)\\\]$" $text -> entries]} {
    error "$bumps_file has no sources.$net"
  }
  set found [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $entries]
  if {[llength $found] / 4 != [regexp -all {\[} $entries]} {
    error "$bumps_file: unreadable entries in sources.$net"
  }
  set list {}
  foreach {- layer x y} $found {
    if {$layer ne [$top_layer getName]} {
      error "$bumps_file: $net point ($x, $y) is on $layer, the grid's top layer is [$top_layer getName]"
    }
    lappend list [list $x $y]
  }
  dict set points $net $list
}

# A damaged bump file, to see the check fail
if {[info exists ::env(FLOORPLAN_DROP_DAMAGE)]} {
  source $::env(FLOORPLAN_DROP_DAMAGE)
}

# Every point must lie on a strap of its rail, because the analysis would
# otherwise move it to the nearest node without a word. Each feeds a square
# as wide as the strap.
foreach net {VDD VSS} volts [list $supply_volts 0.0] {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set stream [open $work_dir/$net.vsrc w]
  foreach point [dict get $points $net] {
    lassign $point x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set on_strap 0
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$px >= $sx0 && $px <= $sx1 && $py >= $sy0 && $py <= $sy1} {
        set on_strap 1
        break
      }
    }
    if {!$on_strap} {
      error "$bumps_file: $net point ($x, $y) lies on no [$top_layer getName] strap of $net"
    }
    puts $stream "$x,$y,$mesh_width,$volts"
  }
  close $stream
  lappend lines "$net: fed at [llength [dict get $points $net]] points of $bumps_file"
}

# PHY loads
# The analysis spreads an instance's current evenly along its supply pins,
# and so reads about a third of sign-off's drop at the PHY pins, where
# sign-off draws each PHY's current at the middles of its M7 pins. Each PHY
# pin therefore gets a load cell of its own, a square of pin width on M7 at
# the pin's middle, which draws a quarter of the PHY's 30 mA, and the PHY
# itself draws nothing. The cells join the grid only through the PHY's pins,
# which the analysis notes in a warning.
set phy_pins {}
foreach phy [block_macros $phy_master] {
  set box [$phy getBBox]
  set width [[$phy getMaster] getWidth]
  if {[$phy getOrient] ni {R0 MY}} {
    error "[$phy getName] has orientation [$phy getOrient], only R0 and MY are modelled"
  }
  foreach net {VDD VSS} {
    foreach pin [[[$phy findITerm $net] getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        set x0 [$shape xMin]
        if {[$phy getOrient] eq "MY"} {
          set x0 [expr {$width - [$shape xMax]}]
        }
        lappend phy_pins [list [$phy getName] $net [$shape getTechLayer] [expr {[$box xMin] + $x0}] \
          [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}] [$shape getDX]]
      }
    }
  }
}
set load_lef $work_dir/loads.lef
set stream [open $load_lef w]
puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
set load_masters {}
foreach pin $phy_pins {
  lassign $pin - net layer - - size
  set name floorplan_drop_load_[string tolower $net]_$size
  if {[dict exists $load_masters $name]} {
    continue
  }
  dict set load_masters $name 1
  set side [expr {$size / double($dbu)}]
  puts $stream "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
  puts $stream "  PIN $net\n    DIRECTION INOUT ;\n    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;"
  puts $stream "    PORT\n      LAYER [$layer getName] ;\n        RECT 0 0 $side $side ;\n    END\n  END $net\nEND $name"
}
puts $stream "END LIBRARY"
close $stream
read_lef -library $load_lef

set phy_loads {}
foreach pin $phy_pins {
  lassign $pin phy net - x y size
  set index [llength [dict keys [dict filter $phy_loads key $phy/$net/*]]]
  set load [odb::dbInst_create $block [$db findMaster floorplan_drop_load_[string tolower $net]_$size] \
    floorplan_drop_${phy}_${net}_$index]
  $load setLocation $x [expr {$y - $size / 2}]
  $load setPlacementStatus FIRM
  [$load findITerm $net] connect [$block findNet $net]
  dict set phy_loads $phy/$net/$index [$load getName]
}
foreach phy [block_macros $phy_master] {
  foreach net {VDD VSS} {
    set count [llength [dict keys [dict filter $phy_loads key [$phy getName]/$net/*]]]
    if {$count == 0} {
      error "[$phy getName] has no $net pin"
    }
    foreach key [dict keys [dict filter $phy_loads key [$phy getName]/$net/*]] {
      set_pdnsim_inst_power -inst [dict get $phy_loads $key] -power [expr {$phy_amps * $supply_volts / $count}]
    }
  }
}

# SRAM loads
foreach sram [block_macros $sram_master] {
  set_pdnsim_inst_power -inst [$sram getName] -power $sram_watts
}
set phys [llength [block_macros $phy_master]]
set srams [llength [block_macros $sram_master]]
set total_watts [expr {$srams * $sram_watts + $phys * $phy_amps * $supply_volts}]
lappend lines [format "loads: %d %s at %.1f mW, %d %s at %.0f mA (%.1f mW at %.2f V), %.1f mW in all" \
  $srams $sram_master [expr {1000 * $sram_watts}] $phys $phy_master [expr {1000 * $phy_amps}] \
  [expr {1000 * $phy_amps * $supply_volts}] $supply_volts [expr {1000 * $total_watts}]]

# Analysis
proc read_voltages {path} {
  set stream [open $path]
  set header [gets $stream]
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "$path: unexpected header $header"
  }
  set rows {}
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "$path: unreadable row $line"
    }
    lappend rows [lindex $fields 0] [lindex $fields 5]
  }
  close $stream
  return $rows
}

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} volts [list $supply_volts 0.0] {
  set voltage_file $work_dir/$net.voltage.csv
  file delete $voltage_file
  with_output_to_variable log {
    analyze_power_grid -net $net -vsrc $work_dir/$net.vsrc -voltage_file $voltage_file
  }
  puts -nonewline $log
  if {![regexp "All shapes on net $net are connected" $log]} {
    error "the analysis did not find every shape of $net connected"
  }
  if {![regexp {Total power\s*:\s*(\S+) W} $log -> watts] ||
      ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $log -> worst_volts]} {
    error "no drop report for $net"
  }
  if {abs($watts - $total_watts) > 0.01 * $total_watts} {
    error [format "the analysis placed %.1f mW of the %.1f mW of loads on %s" [expr {1000 * $watts}] \
      [expr {1000 * $total_watts}] $net]
  }

  # Worst pin of each kind. The worst node of the grid lies at a load, so the
  # block's figure is the worst pin, and the analysis' own worst (printed to
  # three digits) must agree with it.
  set worst {}
  foreach {instance node_volts} [read_voltages $voltage_file] {
    set drop [expr {abs($volts - $node_volts)}]
    set kind other
    if {[regexp {^floorplan_drop_(.+)_(VDD|VSS)_\d+$} $instance -> phy]} {
      set kind $phy
    } elseif {[[[$block findInst $instance] getMaster] getName] eq $sram_master} {
      set kind sram
    }
    if {![dict exists $worst $kind] || $drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop $instance]
    }
  }
  lassign [lindex [lsort -real -decreasing -index 0 [dict values $worst]] 0] pin_volts worst_pin
  if {abs($pin_volts - $worst_volts) > 0.006 * $worst_volts + 1e-5} {
    error [format "%s: worst node %.2f mV, worst pin %.2f mV" $net [expr {1000 * $worst_volts}] [expr {1000 * $pin_volts}]]
  }
  set block_pct [expr {100.0 * $pin_volts / $supply_volts}]
  lappend lines [format "%s block: %.2f%% (%.2f mV), worst at %s" $net $block_pct [expr {1000 * $pin_volts}] \
    [string map {\\ {}} $worst_pin]]
  if {$block_pct > $drop_max_pct} {
    lappend misses [format "%s block drop %.2f%% is over %.0f%%" $net $block_pct $drop_max_pct]
  }
  if {[dict exists $worst sram]} {
    lassign [dict get $worst sram] drop instance
    lappend lines [format "%s SRAM pins: %.2f%% (%.2f mV) at %s" $net [expr {100.0 * $drop / $supply_volts}] \
      [expr {1000 * $drop}] [string map {\\ {}} $instance]]
  }
  foreach phy [block_macros $phy_master] {
    set name [$phy getName]
    if {![dict exists $worst $name]} {
      lappend misses "$name $net: no voltage at its pins"
      continue
    }
    lassign [dict get $worst $name] drop instance
    set pct [expr {100.0 * $drop / $supply_volts}]
    lappend lines [format "%s %s: %.2f%% (%.2f mV) at the pin middle of %s" $name $net $pct [expr {1000 * $drop}] $instance]
    if {$pct > $drop_max_pct} {
      lappend misses [format "%s %s drop %.2f%% is over %.0f%%" $name $net $pct $drop_max_pct]
    }
  }
}

# Verdict
set report_file $report_dir/floorplan_drop.rpt
if {[info exists ::env(FLOORPLAN_DROP_REPORT)]} {
  set report_file $::env(FLOORPLAN_DROP_REPORT)
}
set report [open $report_file w]
foreach line [concat [list "Floorplan drop of $layout_dir/2_pdn.odb, macro loads alone"] $lines \
    [lmap miss $misses {string cat "miss: " $miss}]] {
  puts $line
  puts $report $line
}
set verdict [expr {[llength $misses] == 0 ? "FLOORPLAN DROP PASS" : "FLOORPLAN DROP FAIL"}]
puts $verdict
puts $report $verdict
close $report
if {[llength $misses] > 0} {
  exit 1
}
