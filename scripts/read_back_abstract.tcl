# Read-back of the LEF and one corner's Liberty view

source [file join [file dirname [info script]] read_back.tcl]

require_env VIEWS_DIR CORNER TECH_LEF SC_LEF ADDITIONAL_LEFS WORK_DIR
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set work_dir $::env(WORK_DIR)
set measure [expr { [info exists ::env(MEASURE)] && $::env(MEASURE) }]
set lef [require_view [file join $views_dir dpd_adapt.lef]]
set liberty [require_view [file join $views_dir dpd_adapt_$corner.lib]]
set netlist [require_view [file join $views_dir dpd_adapt.v]]
set sdc [require_view [file join $views_dir dpd_adapt_func.sdc]]
progress "LEF and Liberty at $corner from $views_dir"

# Read the abstract
read_lef $::env(TECH_LEF)
foreach cell_lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $cell_lef
}
read_clean "LEF [file tail $lef]" read_lef $lef
set master [[ord::get_db] findMaster dpd_adapt]
if { $master eq "NULL" } {
  puts "FAIL views read-back: [file tail $lef] has no macro dpd_adapt"
  exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
progress [format "LEF macro %s, class %s, %.3f x %.3f um" [$master getName] [$master getType] \
  [expr { double($width) / $units }] [expr { double($height) / $units }]]

# Check the obstructions
# The block routes on M1 to M7 and leaves M8 and M9 to the chip, so each of its layers must be blocked
# over the whole outline and no other routing layer may be.
set blocked {}
set covered {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
    continue
  }
  lappend blocked [$layer getName]
  if { [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height } {
    lappend covered [$layer getName]
  }
}
set layers {M1 M2 M3 M4 M5 M6 M7}
set blocked [lsort -unique $blocked]
set covered [lsort -unique $covered]
progress "routing layers blocked over the whole outline: [join $covered {, }]"
if { $covered ne [lsort $layers] } {
  fail "the LEF blocks [join $covered {, }] over the whole outline, not M1 to M7"
}
foreach layer $blocked {
  if { $layer ni $layers } {
    fail "the LEF blocks $layer, which the chip routes on"
  }
}

# Expand the netlist's ports to bits
set expected {}
foreach port [netlist_ports $netlist dpd_adapt] {
  lassign $port name direction range
  if { $range eq "" } {
    dict set expected $name [string toupper $direction]
  } else {
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for { set bit [expr { min($high, $low) }] } { $bit <= max($high, $low) } { incr bit } {
      dict set expected "$name\[$bit\]" [string toupper $direction]
    }
  }
}

# Check each pin's direction, edge and layer
# A pin on the west or east edge must be on a horizontal layer, one on the north or south edge on a
# vertical one.
proc expected_edge { name } {
  foreach {pattern edge} {tx_in_* west tx_out_* east obs_* south * north} {
    if { [string match $pattern $name] } {
      return $edge
    }
  }
}

set supplies {}
set signal_pins 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if { $type in {POWER GROUND} } {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    dict set supplies $name $type
    progress "supply pin $name ($type) on [join $layers {, }]"
    if { $layers ne "M7" } {
      fail "supply pin $name is on $layers, not M7"
    }
    continue
  }
  incr signal_pins
  if { ![dict exists $expected $name] } {
    fail "LEF pin $name is not a port of the netlist"
    continue
  }
  set direction [dict get $expected $name]
  dict unset expected $name
  if { [$mterm getIoType] ne $direction } {
    fail "LEF pin $name is [$mterm getIoType], the netlist has $direction"
  }
  set edges {}
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend layers [$layer getName]
      if { [$box xMin] == 0 } { lappend edges west }
      if { [$box xMax] == $width } { lappend edges east }
      if { [$box yMin] == 0 } { lappend edges south }
      if { [$box yMax] == $height } { lappend edges north }
      set edge [expected_edge $name]
      set along [expr { $edge in {west east} ? "HORIZONTAL" : "VERTICAL" }]
      if { [$layer getType] ne "ROUTING" || [$layer getDirection] ne $along } {
        fail "LEF pin $name on the $edge edge is on [$layer getName], not a [string tolower $along] layer"
      }
    }
  }
  if { [expected_edge $name] ni $edges } {
    fail "LEF pin $name is not on the [expected_edge $name] edge"
  }
}
foreach name [dict keys $expected] {
  fail "port $name of the netlist has no LEF pin"
}
foreach name {VDD VSS} {
  if { ![dict exists $supplies $name] } {
    fail "the LEF has no supply pin $name"
  }
}
progress "$signal_pins signal pins checked against the netlist's ports"

# Read the timing view and the cells that drive it
read_corner_cells $corner
read_clean "Liberty [file tail $liberty]" read_liberty $liberty

# Link a chip level that holds only the block
set wrapper [file join $work_dir chip_$corner.v]
set stream [open $wrapper w]
set names {}
set declarations {}
set connections {}
foreach port [netlist_ports $netlist dpd_adapt] {
  lassign $port name direction range
  lappend names $name
  lappend declarations "  $direction $range $name;"
  lappend connections "    .$name\($name\)"
}
puts $stream "module chip ([join $names {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  dpd_adapt u_block (\n[join $connections ",\n"]\n  );"
puts $stream "endmodule"
close $stream
read_clean "chip level [file tail $wrapper]" read_verilog $wrapper
read_clean "link of the Liberty cell and LEF macro" link_design chip
if { $failures > 0 } {
  puts "FAIL views read-back: $failures misses in the LEF or Liberty at $corner"
  exit 1
}
set block [get_cells u_block]
progress "u_block is [get_property [get_property $block liberty_cell] full_name] with\
  [llength [get_pins u_block/*]] pins"

# Compare the port timing with the routed block's
# The chip level takes the functional constraints' clocks, output loads and derates, and the pins are driven
# ideally, as the views were written. That comparison is judged. The input drivers of the constraints are then
# added, and those differences are only printed, because a Liberty pin has one lumped capacitance and so
# leaves out the resistance of the block's own port nets.
if { $measure } {
  require_env TOLERANCE_PS
  set tolerance $::env(TOLERANCE_PS)
  if { ![string is double -strict $tolerance] } {
    puts "FAIL views read-back: the tolerance $tolerance is not a number"
    exit 1
  }
  set environment [sdc_commands $sdc {create_clock set_propagated_clock set_load set_input_transition \
    set_timing_derate}]
  apply_commands $sdc $environment
  progress "[llength $environment] commands for clocks, loads and derates taken from [file tail $sdc]"

  set routed [read_table [file join $work_dir block_${corner}_ideal.txt]]
  set largest [compare_values ideal [measure_ports {} 1] $routed $tolerance]
  puts [format "FIGURE views_port_difference_%s_ps %.2f" $corner $largest]

  set drivers [sdc_commands $sdc set_driving_cell]
  apply_commands $sdc $drivers
  set routed [read_table [file join $work_dir block_${corner}_driven.txt]]
  set driven [compare_values driven [measure_ports {} 1] $routed ""]
  puts [format "FIGURE views_port_difference_driven_%s_ps %.2f (not judged)" $corner $driven]

  if { $failures == 0 } {
    puts [format "PASS views read-back: %d port values at %s within %.1f ps of the routed block (largest %.2f ps)" \
      [dict size $routed] $corner $tolerance $largest]
    exit 0
  }
}

if { $failures > 0 } {
  puts "FAIL views read-back: $failures misses in the views at $corner"
  exit 1
}
puts "PASS views read-back: LEF and Liberty at $corner read and linked"
