# Scan chain stitching

set block [ord::get_db_block]
set chain_count 16

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc buffer_master { master_name } {
  return [regexp {^(BUF|HB)} $master_name]
}

proc inverter_master { master_name } {
  return [regexp {^(INV|CKINV)} $master_name]
}

# Trace a clock pin back to its port
# Buffers, inverters and the clock gates' CLK inputs are passed through; an odd
# count of inverters gives a domain of its own, so that no chain mixes edges.
proc clock_domain { iterm } {
  global clock_domains
  set start [$iterm getNet]
  if { [info exists clock_domains($start)] } {
    return $clock_domains($start)
  }
  set net $start
  set inverted 0
  while { 1 } {
    if { $net eq "NULL" } {
      error "scan_stitch: clock of [[$iterm getInst] getName] is open"
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    if { [string match "*dbBTerm*" $driver] } {
      set domain [$driver getName]
      if { $inverted % 2 } {
        append domain _inverted
      }
      set clock_domains($start) $domain
      return $domain
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [buffer_master $master_name] || [inverter_master $master_name] } {
      if { [inverter_master $master_name] } {
        incr inverted
      }
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock of [[$iterm getInst] getName] comes from $master_name [$inst getName]"
    }
  }
}

# Find where a scan port's signal starts or ends
# Port buffers stay in place: a chain joins at the inner side of a buffer.
proc inner_input_net { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
    return $net
  }
  while { 1 } {
    set loads [$net getITerms]
    if { [llength $loads] != 1 } {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if { ![buffer_master [[$inst getMaster] getName]] } {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc output_sink { bterm } {
  set net [$bterm getNet]
  set sink $bterm
  while { $net ne "NULL" } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match TIE* $master_name] } {
      break
    }
    if { ![buffer_master $master_name] } {
      error "scan_stitch: [$bterm getName] is driven by $master_name [$inst getName]"
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  return $sink
}

# Move a pin onto a net
# A tie cell that is left driving nothing goes, with its net.
proc attach { term net } {
  set old [$term getNet]
  if { $old ne "NULL" } {
    $term disconnect
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads == 0 && [llength [$old getBTerms]] == 0 } {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  $term connect $net
}

# Sort the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { [string match *reset_sync* [$inst getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    error "scan_stitch: [$inst getName] is not placed"
  }
  dict lappend domains [clock_domain [$inst findITerm CLK]] $inst
}

# Share the chains out by flop count
# Every domain gets at least one chain; the rest go where the chains are longest.
set flop_total 0
set shares [dict create]
dict for {domain flops} $domains {
  incr flop_total [llength $flops]
  dict set shares $domain 1
}
if { [dict size $shares] > $chain_count } {
  error "scan_stitch: [dict size $shares] clock domains for $chain_count chains"
}
for { set given [dict size $shares] } { $given < $chain_count } { incr given } {
  set longest ""
  set longest_length 0
  dict for {domain share} $shares {
    set length [expr { double([llength [dict get $domains $domain]]) / $share }]
    if { $length > $longest_length } {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# Order the flops of each chain by location
# A domain is cut into equal-count strips west to east. Each strip runs north to
# south in its west half and back north in its east half, and every half snakes
# across bands 2.16 um tall, so each chain starts and ends near the north pins.
proc snake { flops southward } {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr { int([microns $y] / 2.16) }]
    if { $southward } {
      set band [expr { -$band }]
    }
    set key [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc by_x { flops } {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# Domains take chains in name order, so the axi_clk chains come first.
set chains {}
foreach domain [lsort [dict keys $domains]] {
  set flops [by_x [dict get $domains $domain]]
  set share [dict get $shares $domain]
  set count [llength $flops]
  for { set strip 0 } { $strip < $share } { incr strip } {
    set first [expr { $strip * $count / $share }]
    set last [expr { ($strip + 1) * $count / $share - 1 }]
    set members [lrange $flops $first $last]
    set middle [expr { [llength $members] / 2 }]
    set ordered [concat [snake [lrange $members 0 [expr { $middle - 1 }]] 1] \
      [snake [lrange $members $middle end] 0]]
    lappend chains [list $domain $ordered]
  }
}

# Stitch each chain from scan_in to scan_out
# QN feeds the next SI, so each flop inverts: scan_out[c] carries scan_in[c] after L
# shifts, inverted when L is odd.
puts "scan_stitch: chain domain flops wire_um polarity last_flop"
set chain 0
foreach item $chains {
  lassign $item domain ordered
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    error "scan_stitch: no scan_in or scan_out port for chain $chain"
  }
  set last [lindex $ordered end]
  if { [string match *reset_sync* [$last getName]] } {
    error "scan_stitch: chain $chain would end on [$last getName]"
  }

  set source_net [inner_input_net $scan_in]
  set wire 0.0
  set previous ""
  foreach inst $ordered {
    attach [$inst findITerm SI] $source_net
    set source_net [[$inst findITerm QN] getNet]
    if { $source_net eq "NULL" } {
      set source_net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      [$inst findITerm QN] connect $source_net
    }
    if { $previous ne "" } {
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set wire [expr { $wire + [microns [expr { abs($x1 - $x0) + abs($y1 - $y0) }]] }]
    }
    set previous $inst
  }
  attach [output_sink $scan_out] $source_net

  set length [llength $ordered]
  set polarity [expr { $length % 2 ? "inverting" : "true" }]
  puts [format "scan_stitch: %5d %-16s %5d %8.0f %-9s %s" $chain $domain $length $wire \
    $polarity [$last getName]]
  incr chain
}
puts "scan_stitch: $flop_total flops on $chain chains"
