# Read-back of the routed netlist, its SPEF and one mode's constraints

source [file join [file dirname [info script]] read_back.tcl]

require_env VIEWS_DIR CORNER MODE WORK_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set work_dir $::env(WORK_DIR)
set measure [expr { [info exists ::env(MEASURE)] && $::env(MEASURE) }]
set netlist [require_view [file join $views_dir dpd_adapt.v]]
set spef [require_view [file join $views_dir dpd_adapt_$corner.spef]]
set sdc [require_view [file join $views_dir dpd_adapt_$mode.sdc]]
progress "routed netlist at $corner with the $mode constraints from $views_dir"

# Read the kit and the memories
read_corner_cells $corner
foreach library $::env(ADDITIONAL_LIBS) {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# Link the netlist
read_clean "netlist [file tail $netlist]" read_verilog $netlist
read_clean "link of dpd_adapt" link_design dpd_adapt
if { $failures > 0 } {
  puts "FAIL views read-back: the netlist does not link"
  exit 1
}
set cells [get_cells *]
set unmapped 0
foreach cell $cells {
  if { [get_property $cell liberty_cell] eq "" } {
    incr unmapped
  }
}
progress "[llength $cells] cells, $unmapped without a timing model"
if { $unmapped > 0 } {
  fail "$unmapped cells of the netlist have no timing model"
}

# Check that the chains reach their outputs
# The RTL ties scan_out low, so a chain that the layout did not stitch leaves its output on a tie cell or a
# constant.
set scan_flops [llength [get_cells -quiet -filter "ref_name =~ SDFH*" *]]
set stitched 0
for { set chain 0 } { $chain < 16 } { incr chain } {
  set name "scan_out\[$chain\]"
  set term [[ord::get_db_block] findBTerm $name]
  set driver ""
  if { $term ne "NULL" && [$term getNet] ne "NULL" } {
    foreach iterm [[$term getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
  }
  if { $driver eq "" || [string match TIE* $driver] } {
    fail "$name is not driven by a chain"
  } else {
    incr stitched
  }
}
progress "$scan_flops scan flip-flops, $stitched of 16 chains reach scan_out"

# Read the parasitics
read_clean "SPEF [file tail $spef]" read_spef $spef

# Read the constraints
# For the measurement they are read without their input drivers first, as the Liberty views were written.
set stream [open $sdc]
set text [read $stream]
close $stream
if { [regexp -line {^\s*source\s} $text] } {
  fail "[file tail $sdc] sources another file"
}
if { $measure } {
  set ideal [file join $work_dir [file rootname [file tail $sdc]]_ideal_pins.sdc]
  set stream [open $ideal w]
  puts -nonewline $stream [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
  close $stream
  read_clean "constraints [file tail $sdc] without set_driving_cell" read_sdc $ideal
} else {
  read_clean "constraints [file tail $sdc]" read_sdc $sdc
}
foreach clock {core_clk axi_clk} {
  if { [get_clocks -quiet $clock] eq "" } {
    fail "[file tail $sdc] defines no clock $clock"
  } else {
    progress [format "%s period %.1f ps" $clock [get_property [get_clocks $clock] period]]
  }
}

# Measure the ports with ideal pins, then with the input drivers
# A port that the netlist leaves unconnected is listed as unread.
if { $measure && $failures == 0 } {
  set unread {}
  foreach term [[ord::get_db_block] getBTerms] {
    if { [$term getNet] eq "NULL" || [llength [[$term getNet] getITerms]] == 0 } {
      lappend unread [$term getName]
    }
  }
  progress "[llength $unread] ports unconnected: [join $unread { }]"

  set values [measure_ports $unread 0]
  write_table [file join $work_dir block_${corner}_ideal.txt] $values
  progress "[dict size $values] port values at $corner with ideal pins"

  set drivers [sdc_commands $sdc set_driving_cell]
  apply_commands $sdc $drivers
  set values [measure_ports $unread 0]
  write_table [file join $work_dir block_${corner}_driven.txt] $values
  progress "[dict size $values] port values at $corner with [llength $drivers] input drivers"
}

if { $failures > 0 } {
  puts "FAIL views read-back: $failures misses in the routed netlist at $corner ($mode)"
  exit 1
}
puts "PASS views read-back: routed netlist, SPEF and $mode constraints at $corner"
