# Hand-off views of the routed block, one kind of view or one corner a session

source [file join [file dirname [info script]] settings.tcl]

set view $::env(HANDOFF_VIEW)
set handoff_dir $::env(HANDOFF_DIR)
set database $layout_dir/6_final.odb

# A warning while a view is written means a constraint or a shape was left
# out of it, so the run stops there instead of handing over a partial view.
proc write_strictly {file command} {
  with_output_to_variable log { uplevel 1 $command }
  puts -nonewline $log
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $log]} {
    file delete $file
    error "warnings while writing $file"
  }
}

# LEF abstract
if {$view eq "abstract"} {
  read_db $database
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set raw $handoff_dir/logs/${design}_raw.lef
  write_strictly $raw {write_abstract_lef -bloat_occupied_layers $raw}

  # Covered layers, M1 up to the top signal layer
  set covered {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    lappend covered [$layer getName]
    if {[$layer getName] eq $signal_max_layer} {
      break
    }
  }

  # Supply straps of the mesh
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni $supply_layers} {
          continue
        }
        set rect [list \
          [expr {double([$box xMin] - [$die xMin]) / $dbu}] [expr {double([$box yMin] - [$die yMin]) / $dbu}] \
          [expr {double([$box xMax] - [$die xMin]) / $dbu}] [expr {double([$box yMax] - [$die yMin]) / $dbu}]]
        dict lappend straps [$net getName] $layer $rect
      }
    }
  }

  # The abstract covers every layer in use, the mesh and the implant layers
  # too. Only the signal layers stay covered, and the straps of a supply layer
  # that is not already a pin layer join the supply pins, so that the chip
  # sees the mesh as metal of VDD and VSS and can reach it on M8 and M9.
  set file [open $raw]
  set lines [split [read $file] \n]
  close $file
  set out {}
  set pin ""
  set pin_layers {}
  set in_obstruction 0
  set keep 1
  set added {}
  foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      set pin_layers {}
    } elseif {[regexp {^  END (\S+)$} $line]} {
      set pin ""
    } elseif {$line eq "  OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $line eq "  END"} {
      set in_obstruction 0
      set keep 1
    }
    if {$in_obstruction && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      set keep [expr {$layer in $covered}]
    }
    if {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      lappend pin_layers $layer
    }
    if {$pin ne "" && $line eq "    END" && [dict exists $straps $pin]} {
      foreach {layer rect} [dict get $straps $pin] {
        if {$layer in $pin_layers} {
          continue
        }
        if {"$pin $layer" ni $added} {
          lappend out "      LAYER $layer ;"
          lappend added "$pin $layer"
        }
        lappend out "        RECT  [join $rect] ;"
      }
    }
    if {$keep} {
      lappend out $line
    }
  }
  set file [open $handoff_dir/$design.lef w]
  puts -nonewline $file [join $out \n]
  close $file
  puts "abstract: obstructions on [join $covered], straps added to the supply pins: [join $added {, }]"

} elseif {$view eq "model"} {
  # Timing model of one corner
  # Each corner has a session of its own, because with several corners loaded
  # the fast model takes the slow clock-to-output and hides hold at the chip.
  set corner $::env(HANDOFF_CORNER)
  set process [string toupper $corner]
  set_thread_count $threads
  foreach group $cell_liberty_groups {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${process}_nldm_2*.lib*] {
      read_liberty $file
    }
  }
  read_liberty $sram_liberty
  read_liberty $phy_liberty

  # The port budgets follow the routed tree only once it is marked as built
  set ::clock_tree_built 1
  read_db $database
  read_constraints
  set_propagated_clock [all_clocks]

  # Sign-off's parasitics of this layout
  # The model reads sign-off's own extraction of the corner, not the flow's.
  # The two extractors differ by up to 15% on a net, which put the ports'
  # read-back 6 to 8 ps off sign-off. Parasitics of another layout would
  # give a model of that layout, so the session stops unless sign-off read
  # this DEF.
  set signoff_dir $::env(HANDOFF_SIGNOFF)
  set file [open $signoff_dir/report.json]
  set report [read $file]
  close $file
  set layout_hash [lindex [exec sha256sum $layout_dir/6_final.def] 0]
  if {![regexp {6_final\.def": "([0-9a-f]{64})"} $report -> signoff_hash] || $signoff_hash ne $layout_hash} {
    error "sign-off in $signoff_dir did not read $layout_dir/6_final.def, run sign-off's parasitics on this layout first"
  }
  read_spef $signoff_dir/parasitics/$process.spef

  # Timer settings that the model needs to read the block as sign-off does,
  # which the router's own commands hold
  if {[info exists ::env(HANDOFF_TIMING_HOOK)]} {
    source $::env(HANDOFF_TIMING_HOOK)
  }

  set model $handoff_dir/${design}_$corner.lib
  write_strictly $model {write_timing_model -library_name ${design}_$corner -cell_name $design $model}

} else {
  error "HANDOFF_VIEW must be abstract or model, not $view"
}
