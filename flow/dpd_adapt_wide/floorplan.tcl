# dpd_adapt_wide floorplan

set block [ord::get_db_block]
set db [ord::get_db]

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Round up to the placement grid
# Steps of 0.432 um hold whole sites (0.054) and M5 tracks (0.048), and 2.16 um
# also holds whole rows (0.27) and M4 tracks, so macros set on it keep their pins on track.
proc snap { value { step 0.432 } } {
  return [expr { ceil($value / $step - 1e-6) * $step }]
}

proc find_macro { master_name pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "floorplan: [llength $found] instances of $master_name match $pattern"
  }
  return [lindex $found 0]
}

# Measure the standard cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

set ref [find_macro fakeram7_256x256 u_ref.*]
set obs [find_macro fakeram7_256x256 u_obs.*]
set res [find_macro fakeram7_256x256 u_res.*]
set obs_bin [find_macro fakeram_256x64 u_obs_bin.*]
set table [find_macro fakeram7_128x64 *u_table.*]
set bin_macros [list \
  [find_macro fakeregfile_128x64 u_bin.u_xre.*] \
  [find_macro fakeregfile_128x64 u_bin.u_xim.*] \
  [find_macro fakeregfile_128x64 u_bin.u_energy.*]]
set capture_width [microns [[$ref getMaster] getWidth]]
set capture_height [microns [[$ref getMaster] getHeight]]
set obs_bin_height [microns [[$obs_bin getMaster] getHeight]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Size the core
# The core holds the cells and macros at 53% utilization in a 1.3:1 outline, long
# along the sample bus. The height is rounded to whole rows and the width down to
# the placement grid, so that the utilization stays at 53% or above.
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
set margin 2.16
set core_area [expr { ($cell_area + $macro_area) / $utilization }]
set core_height [expr { round(sqrt($core_area / $aspect) / 0.27) * 0.27 }]
set core_width [expr { floor($core_area / $core_height / 0.432) * 0.432 }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set core_right [expr { $margin + $core_width }]
set core_top [expr { $margin + $core_height }]

puts [format "floorplan: cell area %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um (%.0f um2), aspect %.3f" \
  $core_width $core_height $die_width $die_height [expr { $die_width * $die_height }] \
  [expr { $core_width / $core_height }]]
puts [format "floorplan: utilization %.1f%% (cells and macros over core)" \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]

# Check that OBS_BIN fits above OBS
set stack_height [expr { $capture_height + $obs_bin_height + 4 * $halo_y }]
if { $stack_height > $core_height } {
  error [format "floorplan: OBS and OBS_BIN need %.2f um, the core is %.2f um tall" $stack_height $core_height]
}

# Initialize rows and tracks
# The outline also goes to DIE_AREA and CORE_AREA, so the stock floorplan step repeats
# exactly this initialization after the hook.
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin $core_right $core_top]
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Find the edge that holds a macro's signal pins in R0
proc pin_edge { master } {
  set edges {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box xMin] == 0 } {
          lappend edges west
        } elseif { [$box xMax] == [$master getWidth] } {
          lappend edges east
        } else {
          lappend edges inside
        }
      }
    }
  }
  set edges [lsort -unique $edges]
  if { [llength $edges] != 1 || $edges eq "inside" } {
    error "floorplan: the pins of [$master getName] lie on $edges"
  }
  return $edges
}

# Orientation that turns a macro's pins to one side, upright
proc facing { inst side } {
  return [expr { [pin_edge [$inst getMaster]] eq $side ? "R0" : "MY" }]
}

proc pin_side { inst } {
  set native [pin_edge [$inst getMaster]]
  if { [$inst getOrient] in {R0 MX} } {
    return $native
  }
  return [expr { $native eq "west" ? "east" : "west" }]
}

proc place { inst x y side reason } {
  set orient [facing $inst $side]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  puts [format "floorplan: %s at (%.3f, %.3f) %s, pins %s: %s" [$inst getName] $x $y $orient $side $reason]
}

# Collect each macro's pin cells and the registers behind them
# These are the cells on the macro's signal nets, and the registers one net away
# that serve no other cell group (the row register places, the capture data and
# the slot registers). Nets of more than four pins (selects, resets) lead nowhere.
# Cells that serve two macros stay free, and clock pins are left out.
proc register_master { master_name } {
  return [regexp {^(DFF|SDF)} $master_name]
}

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [string match *clk* [[$iterm getMTerm] getName]] } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell ne $inst && ![[$cell getMaster] isBlock] && [$cell getGroup] eq "NULL" } {
        lappend cells $cell
      }
    }
  }
  set cells [lsort -unique $cells]
  set registers {}
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 4 } {
        continue
      }
      foreach other [$net getITerms] {
        set register [$other getInst]
        if { [register_master [[$register getMaster] getName]] && ![string match *reset_sync* \
          [$register getName]] } {
          lappend registers $register
        }
      }
    }
  }
  foreach cell [lsort -unique [concat $cells $registers]] {
    if { [info exists pin_owner($cell)] && $pin_owner($cell) ne $inst } {
      set pin_owner($cell) shared
    } else {
      set pin_owner($cell) $inst
    }
  }
  set macro_cells($inst) [lsort -unique [concat $cells $registers]]
}

# Cell area as it will stand once the flops are scan flops
proc placed_area { inst } {
  set master [$inst getMaster]
  if { [regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavor] } {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  return [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
}

# Size each pin band and the select lane beside it
# A band holds the macro's own pin cells and registers at 40% density along the pin
# face. The rest stays for hold and clock buffers and the vias down from the pin
# wires once the bands are dropped. At placement 50% left 72 gcells of the capture
# channel over capacity in global routing, 40% left 27 and 30% 37 (run release3_place).
# The later stages of the slot select (gates up to three nets further on) are free
# cells, which the legalizer keeps out of every band. Each channel therefore gets a
# lane for them at the same density: with none, the legalizer put such cells and
# repair buffers 40 um away in the south-west corner, and setup missed by 73.5 ps.
set band_density 0.4
set by_name {}
foreach inst [array names macro_cells] {
  lappend by_name [list [$inst getName] $inst]
}
foreach item [lsort -index 0 $by_name] {
  set inst [lindex $item 1]
  set own {}
  set area 0.0
  foreach cell $macro_cells($inst) {
    if { $pin_owner($cell) eq $inst } {
      lappend own $cell
      set area [expr { $area + [placed_area $cell] }]
    }
  }
  set frontier {}
  foreach cell $own {
    if { ![register_master [[$cell getMaster] getName]] } {
      lappend frontier $cell
    }
  }
  set further {}
  for { set depth 0 } { $depth < 3 } { incr depth } {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if { ![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 12 } {
          continue
        }
        foreach other [$net getITerms] {
          set gate [$other getInst]
          if { [[$gate getMaster] isBlock] || [register_master [[$gate getMaster] getName]] \
            || [info exists pin_owner($gate)] || [lsearch -exact $further $gate] >= 0 } {
            continue
          }
          lappend further $gate
          lappend next $gate
        }
      }
    }
    set frontier $next
  }
  set select_area 0.0
  foreach cell $further {
    set select_area [expr { $select_area + [placed_area $cell] }]
  }
  set face [microns [[$inst getMaster] getHeight]]
  set band_cells($inst) $own
  set band_width($inst) [snap [expr { $area / ($face * $band_density) }]]
  set select_width($inst) [expr { $select_area / ($face * $band_density) }]
  puts [format "floorplan: %s pin band %.3f um for %d cells (%.1f um2), select lane %.3f um for %d gates\
    (%.1f um2)" [$inst getName] $band_width($inst) [llength $own] $area $select_width($inst) [llength $further] \
    $select_area]
}

# Place the capture memories along the south edge
# REF and OBS face each other across one channel that holds both pin bands, so the
# 256-bit rows stay beside the pins and only the 32-bit samples leave the channel.
# OBS and RES stand back to back, and RES faces east to table_apply and TABLE.
# Stage 1 of the sample bus keeps a band at the west edge.
set stage1_band 6.48
set ref_x [snap [expr { $margin + $stage1_band + $halo_x }]]
place $ref $ref_x $margin east "beside stage 1 at the west edge, facing the capture channel"
set channel_width [expr { $band_width($ref) + $band_width($obs) + [snap [expr { $select_width($ref) \
  + $select_width($obs) }]] }]
set obs_x [snap [expr { $ref_x + $capture_width + 2 * $halo_x + $channel_width }]]
place $obs $obs_x $margin west [format "across the %.3f um capture channel from REF" $channel_width]
set res_x [snap [expr { $obs_x + $capture_width + 2 * $halo_x }]]
place $res $res_x $margin east "back to back with OBS, its halo against OBS's"

# Stack OBS_BIN on OBS with its pins on the same side
# The OBS row register writes both, so their pins face the same channel. Two 256x256
# would not fit one above the other, but a 256x64 does.
set obs_bin_y [snap [expr { $margin + $capture_height + 2 * $halo_y }] 2.16]
place $obs_bin $obs_x $obs_bin_y west "on OBS, pins above the capture channel"

# Place TABLE beside RES, pins facing it
# The table channel holds the RES and TABLE pin bands side by side, and TABLE is
# centred on RES's pin face, where table_apply writes RES's row register.
set table_height [microns [[$table getMaster] getHeight]]
set table_channel [expr { $band_width($res) + $band_width($table) + [snap [expr { $select_width($res) \
  + $select_width($table) }]] }]
set table_x [snap [expr { $res_x + $capture_width + 2 * $halo_x + $table_channel }]]
set table_y [snap [expr { $margin + ($capture_height - $table_height) / 2 }] 2.16]
place $table $table_x $table_y west [format "across the %.3f um table channel from RES, centred on its face" \
  $table_channel]

# Stack the bin regfiles at the east edge, pins facing west
# bin_accumulate sits between the lanes and the regfile pins, and stage 2 of
# the sample bus keeps its band east of the stack.
set regfile_master [[lindex $bin_macros 0] getMaster]
set regfile_width [microns [$regfile_master getWidth]]
set regfile_height [microns [$regfile_master getHeight]]
set regfile_gap [expr { 2 * $halo_y + 4.32 }]
set regfile_stack [expr { 3 * $regfile_height + 2 * $regfile_gap }]
set stage2_left [expr { $core_right - $stage1_band }]
set regfile_x [expr { floor(($stage2_left - $halo_x - $regfile_width) / 0.432) * 0.432 }]
set regfile_y [snap [expr { $margin + ($core_height - $regfile_stack) / 2 }] 2.16]
foreach inst $bin_macros {
  place $inst $regfile_x $regfile_y west "in the stack at the east edge, beside stage 2"
  set regfile_y [snap [expr { $regfile_y + $regfile_height + $regfile_gap }] 2.16]
}

# Block placement over each macro and its halo
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr { max($margin, [microns [$box xMin]] - $halo_x) }] \
    [expr { max($margin, [microns [$box yMin]] - $halo_y) }] \
    [expr { min($core_right, [microns [$box xMax]] + $halo_x) }] \
    [expr { min($core_top, [microns [$box yMax]] + $halo_y) }]]
}

set ref_box [$ref getBBox]
set obs_box [$obs getBBox]

# Collect port bits in index order
proc port_bits { args } {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend matched [$bterm getName]
      }
    }
    if { $matched eq "" } {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spread pins evenly along one edge
# Layers alternate by pin, and place_pin moves each pin onto the nearest free track.
proc place_edge { names edge layers from to } {
  set count [llength $names]
  set step [expr { ($to - $from) / double(max($count, 1)) }]
  set die [[ord::get_db_block] getDieArea]
  set die_right [microns [$die xMax]]
  set die_top [microns [$die yMax]]
  set index 0
  foreach name $names {
    set along [expr { $from + ($index + 0.5) * $step }]
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_right $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_top] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  set first [[lindex [[[ord::get_db_block] findBTerm [lindex $names 0]] getBPins] 0] getBBox]
  set last [[lindex [[[ord::get_db_block] findBTerm [lindex $names end]] getBPins] 0] getBBox]
  if { $edge in {west east} } {
    set span [format "y %.3f to %.3f" [microns [expr { ([$first yMin] + [$first yMax]) / 2 }]] \
      [microns [expr { ([$last yMin] + [$last yMax]) / 2 }]]]
  } else {
    set span [format "x %.3f to %.3f" [microns [expr { ([$first xMin] + [$first xMax]) / 2 }]] \
      [microns [expr { ([$last xMin] + [$last xMax]) / 2 }]]]
  }
  puts "floorplan: $count pins on the $edge edge, [format %.3f $step] um apart, $span um"
}

# Place the sample bus straight across
# Each bit lies at the same height on both edges. The four chains' bits of one
# position stand together, so that the capture tap, which picks one chain after
# stage 1, finds its four inputs side by side. The valids come last.
set bus_in {}
set bus_out {}
for { set bit 0 } { $bit < 32 } { incr bit } {
  for { set chain 0 } { $chain < 4 } { incr chain } {
    lappend bus_in "tx_in_data\[[expr { 32 * $chain + $bit }]\]"
    lappend bus_out "tx_out_data\[[expr { 32 * $chain + $bit }]\]"
  }
}
for { set chain 0 } { $chain < 4 } { incr chain } {
  lappend bus_in "tx_in_valid\[$chain\]"
  lappend bus_out "tx_out_valid\[$chain\]"
}

# Space the bus pins on whole M4 and M6 tracks
# 0.192 um holds four M4 and three M6 tracks. The pitch is the widest multiple
# of it that keeps all 132 pins on the core's height, centred on it.
set track_step 0.192
set bus_pitch [expr { floor($core_height / [llength $bus_in] / $track_step) * $track_step }]
set bus_span [expr { [llength $bus_in] * $bus_pitch }]
set bus_from [expr { $margin + ($core_height - $bus_span) / 2 }]
set bus_to [expr { $bus_from + $bus_span }]
place_edge $bus_in west {M4 M6} $bus_from $bus_to
place_edge $bus_out east {M4 M6} $bus_from $bus_to

# Place the observation input under the capture channel
set obs_pins [port_bits obs_data* obs_bin* obs_valid]
set channel_middle [expr { ([microns [$ref_box xMax]] + [microns [$obs_box xMin]]) / 2 }]
set obs_span [expr { [llength $obs_pins] * 0.24 }]
place_edge $obs_pins south {M5} [expr { $channel_middle - $obs_span / 2 }] \
  [expr { $channel_middle + $obs_span / 2 }]

# Place clocks, resets and scan at the middle of the north edge
# Rows stand above the memories, so the group is centred on the die, 12 M5 tracks
# apart, which puts both clocks within 0.6 um of the middle.
set control_pins [concat [port_bits scan_in*] core_rst_n core_clk axi_clk axi_rst_n scan_en \
  [port_bits scan_out*]]
set control_from [expr { $die_width / 2 - [llength $control_pins] * 0.576 / 2 }]
set control_to [expr { $control_from + [llength $control_pins] * 0.576 }]
place_edge $control_pins north {M5} $control_from $control_to

# Place the AXI slave in the north-east, 11 M5 tracks apart
set axi_pins [concat [port_bits s_axi_*] irq]
set axi_from [expr { $control_to + 4.32 }]
place_edge $axi_pins north {M5} $axi_from [expr { $axi_from + [llength $axi_pins] * 0.528 }]

# Find the sample bus registers by their ports
# Stage 1 is every register that a tx_in port feeds, stage 2 every register that
# drives a tx_out port, through buffers and inverters either way.
proc through_master { master_name } {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

proc input_registers { bterm } {
  set found {}
  set nets [list [$bterm getNet]]
  while { $nets ne "" } {
    set nets [lassign $nets net]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [register_master $master_name] && [[$iterm getMTerm] getName] eq "D" } {
        lappend found $inst
      } elseif { [through_master $master_name] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc output_registers { bterm } {
  set net [$bterm getNet]
  while { $net ne "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [register_master $master_name] } {
      return [list $inst]
    }
    if { ![through_master $master_name] } {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Hold cells in a band
# The regions are inclusive: the cells must stay inside, others may join them.
proc band_region { name insts x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
    [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "floorplan: %d cells in %s (%.2f %.2f %.2f %.2f)" [llength $insts] $name \
    $x1 $y1 $x2 $y2]
}

# Hold the sample bus stages at their edges
# The registers of every 16 pins (four bit positions of the four chains) keep to
# the height of those pins, so the bus runs straight. The valids join the last slice.
set stage1_right [expr { [microns [$ref_box xMin]] - $halo_x }]
set bus_registers 0
set slice_count 8
for { set slice 0 } { $slice < $slice_count } { incr slice } {
  set first [expr { 16 * $slice }]
  set last [expr { $slice == $slice_count - 1 ? [llength $bus_in] - 1 : $first + 15 }]
  set stage1 {}
  set stage2 {}
  set low $core_top
  set high $margin
  foreach in_name [lrange $bus_in $first $last] out_name [lrange $bus_out $first $last] {
    set in_term [$block findBTerm $in_name]
    set out_term [$block findBTerm $out_name]
    lappend stage1 {*}[input_registers $in_term]
    lappend stage2 {*}[output_registers $out_term]
    foreach term [list $in_term $out_term] {
      set pin_box [[lindex [$term getBPins] 0] getBBox]
      set low [expr { min($low, [microns [$pin_box yMin]]) }]
      set high [expr { max($high, [microns [$pin_box yMax]]) }]
    }
  }
  set low [expr { max($margin, $low - 1.08) }]
  set high [expr { min($core_top, $high + 1.08) }]
  set stage1 [lsort -unique $stage1]
  set stage2 [lsort -unique $stage2]
  band_region sample_stage1_$slice $stage1 $margin $low $stage1_right $high
  band_region sample_stage2_$slice $stage2 $stage2_left $low $core_right $high
  incr bus_registers [expr { [llength $stage1] + [llength $stage2] }]
}
if { $bus_registers < 256 } {
  error "floorplan: only $bus_registers sample bus registers found"
}

# Hold each macro's pin cells and registers in its band on the pin side
# Cells already held at the sample bus stay there.
foreach inst [array names band_cells] {
  set cells {}
  foreach cell $band_cells($inst) {
    if { [$cell getGroup] eq "NULL" } {
      lappend cells $cell
    }
  }
  set box [$inst getBBox]
  if { [pin_side $inst] eq "west" } {
    set x2 [expr { [microns [$box xMin]] - $halo_x }]
    set x1 [expr { $x2 - $band_width($inst) }]
  } else {
    set x1 [expr { [microns [$box xMax]] + $halo_x }]
    set x2 [expr { $x1 + $band_width($inst) }]
  }
  band_region "pins_[string map {. _} [$inst getName]]" $cells $x1 \
    [expr { max($margin, [microns [$box yMin]] - $halo_y) }] $x2 \
    [expr { min($core_top, [microns [$box yMax]] + $halo_y) }]
}
