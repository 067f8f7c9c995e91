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
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# Flop swap
set swapped 0
foreach inst [$block getInsts] {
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
