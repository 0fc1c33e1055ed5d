# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  error "scan_swap: no scan_en net"
}

# Swap plain flops for their scan twins
# SDFHx1 to x3 have QN only, like DFFHQNx1 to x3, so D, CLK and QN keep their nets.
# swapMaster refuses masters with more pins, so each twin is a new instance under
# the old name and group. The reset synchronizers (instances named *reset_sync*)
# keep their asynchronous flops.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor] } {
    continue
  }
  set name [$inst getName]
  if { [string match *reset_sync* $name] } {
    continue
  }
  set scan_name SDFHx${drive}_ASAP7_75t_${flavor}
  set scan_master [$db findMaster $scan_name]
  if { $scan_master eq "NULL" } {
    error "scan_swap: no master $scan_name for $name"
  }
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  if { $group ne "NULL" } {
    $group addInst $scan_inst
  }
  $scan_inst rename $name
  dict incr swapped "$master_name -> $scan_name"
}

dict for {pair count} $swapped {
  puts "scan_swap: $count $pair"
}

# Refuse flops that no chain can take
set synchronizer_flops 0
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(DFF|SDFL|DHL|DLL)} $master_name] } {
    continue
  }
  set name [$inst getName]
  if { [string match *reset_sync* $name] } {
    incr synchronizer_flops
    continue
  }
  lappend unscanned "$name ($master_name)"
}
puts "scan_swap: $synchronizer_flops synchronizer flops left as they are"
if { $unscanned ne "" } {
  error "scan_swap: [llength $unscanned] flops without a scan twin, first [lindex $unscanned 0]"
}
