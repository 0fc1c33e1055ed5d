# Clock network power

# Sort the clock cells into parts, each with the clock gate above it
# A buffer that drives a memory's clock is a memory buffer, one that drives register clock pins a leaf, and the
# others make the trunk, as in the power records of 1.2. A gate counts under the gate that it is.
proc clock_tree_cells { } {
  set block [ord::get_db_block]
  set cells {}
  set todo {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend todo [list [$block findNet [get_full_name $port]] ""]
    }
  }
  while { [llength $todo] } {
    set todo [lassign $todo item]
    lassign $item net gate
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [is_tree_buffer $inst] } {
        set output [[$inst findITerm Y] getNet]
        lappend cells [list [$inst getName] [buffer_part $output] $gate]
        lappend todo [list $output $gate]
      } elseif { [string match ICG* [[$inst getMaster] getName]] } {
        lappend cells [list [$inst getName] gates [$inst getName]]
        lappend todo [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      }
    }
  }
  return $cells
}

proc buffer_part { net } {
  set part trunk
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      return memories
    }
    if { [regexp {^(SDF|DFF)} [$master getName]] } {
      set part leaves
    }
  }
  return $part
}

# Estimate the clock network's power on the workload at SS, in mW
# The timer clocks every tree cell at the full rate. Behind a gate the workload passes only a share of the
# cycles (CLOCK_GATE_DUTY), so the internal and switching power of those cells is scaled by it.
proc clock_power_figures { stage } {
  set duty [dict create {*}$::env(CLOCK_GATE_DUTY)]
  set cells [clock_tree_cells]
  with_output_to_variable text {
    report_power -instances [get_cells [lmap cell $cells { lindex $cell 0 }]] -scene slow -digits 6
  }
  # Take each name as printed, since reading the line as a list would drop the backslashes of escaped brackets
  set power [dict create]
  foreach line [split $text \n] {
    if { [llength $line] == 5 && [string is double -strict [lindex $line 3]] } {
      regexp {(\S+)\s*$} $line -> printed
      dict set power $printed [lrange $line 0 2]
    }
  }
  if { [dict size $power] != [llength $cells] } {
    error "clock_power_figures: [dict size $power] power rows for [llength $cells] clock cells"
  }

  set total 0.0
  foreach part {leaves trunk memories gates} {
    set sum 0.0
    set count 0
    set masters [dict create]
    foreach cell $cells {
      lassign $cell name cell_part gate
      if { $cell_part ne $part } {
        continue
      }
      set share 1.0
      if { $gate ne "" } {
        if { ![dict exists $duty $gate] } {
          error "clock_power_figures: no duty for the clock gate $gate"
        }
        set share [dict get $duty $gate]
      }
      lassign [dict get $power $name] internal switching leakage
      set sum [expr { $sum + $share * ($internal + $switching) + $leakage }]
      incr count
      dict incr masters [[[[ord::get_db_block] findInst $name] getMaster] getName]
    }
    set sizes [lmap {master number} [lsort -stride 2 -index 1 -integer -decreasing $masters] { list $number $master }]
    puts [format "%s: clock power %-8s %4d cells %6.3f mW  %s" $stage $part $count [expr { $sum * 1e3 }] \
      [join [lrange $sizes 0 5] ", "]]
    set total [expr { $total + $sum }]
  }
  puts [format "%s: clock power estimate %.3f mW at SS on the workload" $stage [expr { $total * 1e3 }]]
}
