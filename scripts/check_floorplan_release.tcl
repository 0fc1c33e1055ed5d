# Floorplan and scan check of a release with its own outline

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# Read the release's rules from the environment
# Unset, each rule is that of check_floorplan.tcl, which stays as it is for 1.0 and 2.0
# because its content is one of the inputs that their placement is hashed by. The
# outline rule is least_height or aspect:RATIO:TOLERANCE, and the orientations are
# pairs of macro instance and orientation.
set config_files [env_or FLOORPLAN_CONFIGS flow/config.mk]
set outline_rule [env_or FLOORPLAN_OUTLINE least_height]
set macro_count [env_or FLOORPLAN_MACROS 7]
set orientations [env_or FLOORPLAN_ORIENTATIONS {}]
set least_row [env_or FLOORPLAN_LEAST_ROW_UM {}]
puts "settings: configs $config_files, outline $outline_rule, $macro_count macros"

proc fail { message } {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc pass { message } {
  puts "ok: $message"
}

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Read the flow settings
# The first file that sets a name gives its value.
set configs {}
foreach file $config_files {
  lappend configs [read [open [file join $project_dir $file]]]
}
proc setting { name } {
  global configs config_files
  foreach config $configs {
    if { [regexp -line "^\\s*(?:override\\s+)?export\\s+$name\\s*=\\s*(.*?)\\s*$" $config -> value] } {
      return $value
    }
  }
  error "check_floorplan: $name is not set in $config_files"
}

if { [setting MAX_ROUTING_LAYER] eq "M7" } {
  pass "MAX_ROUTING_LAYER is M7"
} else {
  fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not M7"
}
lassign [setting MACRO_PLACE_HALO] halo_x halo_y

# Read the placed design
foreach variable {TECH_LEF SC_LEF DEF_FILE} {
  if { ![info exists ::env($variable)] } {
    error "check_floorplan: $variable is not set"
  }
}
read_lef $::env(TECH_LEF)
set additional {}
if { [info exists ::env(ADDITIONAL_LEFS)] } {
  set additional $::env(ADDITIONAL_LEFS)
}
foreach lef [concat $::env(SC_LEF) $additional] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
puts [format "design: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
  [microns [$core dx]] [microns [$core dy]]]

# Check utilization and outline
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
if { $utilization >= 53.0 && $utilization <= 65.0 } {
  pass [format "utilization %.1f%% of the core (53%% to 65%%)" $utilization]
} else {
  fail [format "utilization %.1f%% of the core, outside 53%% to 65%%" $utilization]
}

# Check the outline
# Under least_height the upright capture memories set the core height, so the core
# may be no taller than the tallest macro and its halo, rounded up to a whole row.
# The aspect ratio that follows is judged by the own outline check at sign-off.
# Under aspect the core keeps its planned ratio, long along the bus.
set aspect [expr { double([$core dx]) / [$core dy] }]
set core_height [microns [$core dy]]
if { $outline_rule eq "least_height" } {
  set macro_height 0.0
  foreach inst $macros {
    set macro_height [expr { max($macro_height, [microns [[$inst getMaster] getHeight]]) }]
  }
  set least_height [expr { ceil(($macro_height + $halo_y) / 0.27 - 1e-6) * 0.27 }]
  if { abs($core_height - $least_height) < 0.01 } {
    pass [format "core height %.3f um, the least that the macros allow" $core_height]
  } else {
    fail [format "core height %.3f um, not the least that the macros allow (%.3f um)" $core_height \
      $least_height]
  }
  if { $aspect >= 1.0 } {
    pass [format "core aspect %.3f, long along the bus" $aspect]
  } else {
    fail [format "core aspect %.3f, not long along the bus" $aspect]
  }
} elseif { [regexp {^aspect:([0-9.]+):([0-9.]+)$} $outline_rule -> planned tolerance] } {
  if { abs($aspect - $planned) <= $tolerance } {
    pass [format "core aspect %.3f, within %g of %g and long along the bus" $aspect $tolerance $planned]
  } else {
    fail [format "core aspect %.3f, not within %g of %g long along the bus" $aspect $tolerance $planned]
  }
} else {
  error "check_floorplan: unknown outline rule $outline_rule"
}

# Check macro orientation and keep-outs
set failures_before $failures
set upright {R0 R180 MX MY}
set keep_outs {}
if { [llength $macros] == $macro_count } {
  pass "$macro_count macros"
} else {
  fail "[llength $macros] macros, $macro_count expected"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [lsearch -exact $upright [$inst getOrient]] < 0 } {
    fail "$name stands [$inst getOrient]"
  }
  if { ![$inst isFixed] } {
    fail "$name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
    || [$box yMax] > [$core yMax] } {
    fail "$name leaves the core"
  }

  # Keep-out: macro and halo, clipped to the core
  set keep_out [list \
    [expr { max([$core xMin], [$box xMin] - round($halo_x * 1000)) }] \
    [expr { max([$core yMin], [$box yMin] - round($halo_y * 1000)) }] \
    [expr { min([$core xMax], [$box xMax] + round($halo_x * 1000)) }] \
    [expr { min([$core yMax], [$box yMax] + round($halo_y * 1000)) }]]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if { [$blockage isSoft] || [$blockage getMaxDensity] > 0 } {
      continue
    }
    if { [$area xMin] <= [lindex $keep_out 0] && [$area yMin] <= [lindex $keep_out 1] \
      && [$area xMax] >= [lindex $keep_out 2] && [$area yMax] >= [lindex $keep_out 3] } {
      set covered 1
    }
  }
  if { !$covered } {
    fail "$name has no hard placement blockage over its halo"
  }
  lappend keep_outs $name $keep_out
}

# Orientations that the release asks for
foreach {name orient} $orientations {
  set inst [$block findInst $name]
  if { $inst eq "NULL" || ![[$inst getMaster] isBlock] } {
    fail "no macro $name"
  } elseif { [$inst getOrient] ne $orient } {
    fail "$name stands [$inst getOrient], not $orient"
  }
}

# Cells inside a keep-out
set cell_boxes {}
foreach other [$block getInsts] {
  if { [[$other getMaster] isBlock] || ![$other isPlaced] } {
    continue
  }
  set other_box [$other getBBox]
  lappend cell_boxes [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
}
foreach {name keep_out} $keep_outs {
  lassign $keep_out x1 y1 x2 y2
  set intruders 0
  foreach cell_box $cell_boxes {
    lassign $cell_box a1 b1 a2 b2
    if { $a2 > $x1 && $a1 < $x2 && $b2 > $y1 && $b1 < $y2 } {
      incr intruders
    }
  }
  if { $intruders } {
    fail "$intruders cells inside the halo of $name"
  }
}
if { $failures == $failures_before } {
  pass "orientation, placement and halos of [llength $macros] macros"
}

# Check that no row is too narrow for a spare cluster
if { $least_row ne "" } {
  set narrow 0
  foreach row [$block getRows] {
    if { [microns [[$row getBBox] dx]] < $least_row } {
      incr narrow
      if { $narrow <= 3 } {
        set box [$row getBBox]
        fail [format "row %s is %.3f um wide at x %.3f, y %.3f" [$row getName] [microns [$box dx]] \
          [microns [$box xMin]] [microns [$box yMin]]]
      }
    }
  }
  if { $narrow } {
    fail "$narrow rows narrower than $least_row um"
  } else {
    pass "every row at least $least_row um wide"
  }
}

# Check pin sides
set failures_before $failures
proc pin_side { bterm } {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box yMax] >= [$die yMax] } { return north }
  return inside
}

proc pin_center { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set sides {
  tx_in_* west
  tx_out_* east
  obs_* south
  s_axi_* north
  irq north
  core_clk north
  axi_clk north
  core_rst_n north
  axi_rst_n north
  scan_* north
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND" } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    fail "$name has no pin"
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if { [string match $pattern $name] } {
      set expected $side
      break
    }
  }
  if { $expected eq "" } {
    fail "$name belongs to no port group"
    continue
  }
  set side [pin_side $bterm]
  if { $side ne $expected } {
    fail "$name is on the $side edge, not $expected"
    incr misplaced
  }
  lassign [pin_center $bterm] x y
  if { [string match s_axi_* $name] || $name eq "irq" } {
    if { [microns $x] < $die_width / 2 } {
      fail "$name lies west of the middle"
    }
  }
  if { $name eq "core_clk" || $name eq "axi_clk" } {
    if { abs([microns $x] - $die_width / 2) > 0.1 * $die_width } {
      fail "$name is more than a tenth of the width from the middle"
    }
  }
}

# Sample bus runs straight across
for { set bit 0 } { $bit < 128 } { incr bit } {
  foreach {in out} [list "tx_in_data\[$bit\]" "tx_out_data\[$bit\]"] {
    set in_term [$block findBTerm $in]
    set out_term [$block findBTerm $out]
    if { $in_term eq "NULL" || $out_term eq "NULL" } {
      fail "$in or $out is missing"
      continue
    }
    if { abs([lindex [pin_center $in_term] 1] - [lindex [pin_center $out_term] 1]) > 100 } {
      fail "$in and $out are not at the same height"
    }
  }
}
if { $failures == $failures_before } {
  pass "sides of [llength [$block getBTerms]] ports"
}

# Check that nothing uses M8 or M9
set tech [ord::get_db_tech]
set high_layers {}
foreach name {M8 M9} {
  lappend high_layers [$tech findLayer $name]
}
set high_shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [lsearch $high_layers [$box getTechLayer]] >= 0 } {
        incr high_shapes
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [lsearch $high_layers [$box getTechLayer]] >= 0 } {
        incr high_shapes
      }
    }
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    foreach shape [$wire getShapes] {
      if { [$shape isVia] } {
        continue
      }
      if { [lsearch $high_layers [$shape getTechLayer]] >= 0 } {
        incr high_shapes
      }
    }
  }
}
if { $high_shapes } {
  fail "$high_shapes shapes on M8 or M9"
} else {
  pass "no shapes on M8 or M9"
}

# Check the supplies
# Every supply pin of every instance must sit on VDD or VSS, and each net must form one grid.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    set expected [expr { $type eq "POWER" ? "VDD" : "VSS" }]
    if { $net eq "NULL" || [$net getName] ne $expected } {
      incr unconnected
      if { $unconnected <= 5 } {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if { $unconnected } {
  fail "$unconnected supply pins are not on their supply"
} else {
  pass "every supply pin is on VDD or VSS"
}
foreach supply {VDD VSS} {
  if { [catch { check_power_grid -net $supply } message] } {
    fail "$supply grid: $message"
  } else {
    pass "$supply grid is connected"
  }
}

# Check the scan chains
# Each chain is followed from scan_in through SI and QN pins, passing buffers and
# inverters that repair put in, to scan_out.
proc is_pass_through { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc chain_loads { net } {
  set found {}
  set nets [list $net]
  set seen {}
  while { $nets ne "" } {
    set nets [lassign $nets net]
    if { [lsearch -exact $seen $net] >= 0 } {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend found $iterm
      } elseif { [is_pass_through $inst] } {
        set output [$inst findITerm Y]
        if { [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc clock_root { iterm } {
  global clock_roots
  set net [$iterm getNet]
  if { [info exists clock_roots($net)] } {
    return $clock_roots($net)
  }
  set root [trace_clock $net]
  set clock_roots($net) $root
  return $root
}

proc trace_clock { net } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      return open
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_pass_through $inst] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return open
}

set scan_flops [dict create]
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if { [string match SDF* $master_name] } {
    dict set scan_flops $name 0
  } elseif { [regexp {^(DFF|DHL|DLL)} $master_name] && ![string match *reset_sync* $name] } {
    lappend plain_flops $name
  }
}
if { [llength $plain_flops] } {
  fail "[llength $plain_flops] flops outside the synchronizers are not scan flops, first [lindex $plain_flops 0]"
} else {
  pass "every flop outside the synchronizers is a scan flop ([dict size $scan_flops])"
}

set chains 0
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] ne "NULL" } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  set length 0
  set domains {}
  set last ""
  set ended 0
  while { $net ne "NULL" } {
    set loads [chain_loads $net]
    if { [llength $loads] != 1 } {
      fail "chain $chain splits or stops after [expr { $last eq "" ? "scan_in" : $last }] ([llength $loads] scan loads)"
      break
    }
    set load [lindex $loads 0]
    if { [string match *dbBTerm* $load] } {
      if { [$load getName] ne "scan_out\[$chain\]" } {
        fail "chain $chain ends on [$load getName]"
      }
      set ended 1
      break
    }
    set inst [$load getInst]
    set last [$inst getName]
    if { ![dict exists $scan_flops $last] } {
      fail "chain $chain passes $last, which is no scan flop"
      break
    }
    if { [dict get $scan_flops $last] } {
      fail "chain $chain meets $last a second time"
      break
    }
    dict set scan_flops $last 1
    incr length
    lappend domains [clock_root [$inst findITerm CLK]]
    set net [[$inst findITerm QN] getNet]
  }
  if { !$ended } {
    continue
  }
  if { [string match *reset_sync* $last] } {
    fail "chain $chain ends on the synchronizer flop $last"
  }
  set domains [lsort -unique $domains]
  if { [llength $domains] != 1 } {
    fail "chain $chain mixes clocks: $domains"
  }
  puts [format "chain %2d: %5d flops on %s" $chain $length [lindex $domains 0]]
  incr chains
}
if { $chains == 16 } {
  pass "16 scan chains run from scan_in to scan_out"
} else {
  fail "$chains complete scan chains, 16 expected"
}
set orphans 0
dict for {name visited} $scan_flops {
  if { !$visited } {
    incr orphans
  }
}
if { $orphans } {
  fail "$orphans scan flops are on no chain"
} else {
  pass "every scan flop is on a chain"
}

if { $failures } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
exit 0
