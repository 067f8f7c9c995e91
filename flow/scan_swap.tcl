source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
read_db $layout_dir/2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Until the chains are stitched after global placement, every scan input
# hangs on one tie cell, which the stitch step removes again.
set tie [odb::dbInst_create $block [$db findMaster $tie_low_master] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# Chain enable
# The scan flops shift only while scan_en and test_mode are both high. With
# test_mode low every flop takes D, so scan_en keeps the function that the RTL
# gives it (holds, SRAM enables off, clock gates open) and the netlist matches
# the RTL in every state of scan_en. The gate sits at the scan_en pin, and the
# electrical repair after placement builds its buffer tree.
set enable_gate [odb::dbInst_create $block [$db findMaster $and_master] scan_enable_gate]
set enable_net [odb::dbNet_create $block scan_chain_enable]
[$enable_gate findITerm A] connect [port_net $scan_enable_port]
[$enable_gate findITerm B] connect [port_net $test_mode_port]
[$enable_gate findITerm Y] connect $enable_net
lassign [[$block findBTerm $scan_enable_port] getFirstPinLocation] found x y
$enable_gate setLocation $x [expr {$y + [[$block getCoreArea] yMin]}]
$enable_gate setPlacementStatus PLACED

# Registers that drive a PHY input, through inverters and buffers at most,
# stay plain flops outside the chains. In shift mode scan_en must hold the
# PHYs' pop and lane_ctrl at 0, which their D logic does only while the flop
# takes D; a scan flop would show the chain's data at those pins instead.
proc phy_input_registers {block} {
  set registers {}
  foreach phy [$block getInsts] {
    if {[[$phy getMaster] getName] ne $::phy_master} {
      continue
    }
    foreach iterm [$phy getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver $candidate
          }
        }
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(INV|BUF)} $master_name]} {
          set net [[$inst findITerm A] getNet]
        } else {
          if {[string match DFF* $master_name]} {
            dict set registers [$inst getName] [$phy getName]/[[$iterm getMTerm] getName]
          }
          break
        }
      }
    }
  }
  return $registers
}

set kept [phy_input_registers $block]
dict for {name pin} $kept {
  puts "Kept out of the chains: [plain_name $name], driving $pin"
}
puts "Kept [dict size $kept] registers that drive PHY inputs out of the chains"
if {[dict size $kept] == 0} {
  error "no register drives a PHY input"
}

# Flop swap
set swapped 0
foreach inst [$block getInsts] {
  if {[dict exists $kept [$inst getName]]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    if {[string match DFF* $master_name]} {
      error "flop [plain_name [$inst getName]] is a $master_name, which has no scan version here"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "no SDFHx${drive}_$suffix for [plain_name [$inst getName]]"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}
puts "Swapped $swapped flops for scan flops"
if {$swapped == 0} {
  error "no flops found to swap"
}

global_connect

write_db $layout_dir/2_scan.odb
