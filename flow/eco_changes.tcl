# Changes of a routed ECO

proc fill_master { name } {
  foreach pattern $::env(FILL_CELLS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Find the nets whose pins changed or moved, or whose wires the repair took off
# The start is given as each cell's master, location and orientation, each signal and clock net's pins, and the
# nets that had a wire.
proc touched_nets { before connections wired } {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]
         || ([dict exists $wired $name] && [$net getWire] eq "NULL") } {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] } {
      lassign [dict get $before $name] master location orient
      if { [[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location
           && [$inst getOrient] eq $orient } {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

# Sort the cells into added, removed, resized and moved ones
# Each change is a line of the open changes file, and the counts are returned. Fill cells are taken out and put
# back around every change, so they are not counted.
proc sort_cells { before changes } {
  set after [dict create]
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [fill_master $master] } {
      continue
    }
    dict set after $name 1
    if { ![dict exists $before $name] } {
      puts $changes "added $name $master"
      dict incr counts added
      continue
    }
    lassign [dict get $before $name] old_master location orient
    if { $master ne $old_master } {
      puts $changes "resized $name $old_master $master"
      dict incr counts resized
    }
    if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
      puts $changes "moved $name $master"
      dict incr counts moved
    }
  }
  dict for {name entry} $before {
    if { ![dict exists $after $name] && ![fill_master [lindex $entry 0]] } {
      puts $changes "removed $name [lindex $entry 0]"
      dict incr counts removed
    }
  }
  return $counts
}

# Write the changes file with the rerouted and rewired nets, and print the counts
proc write_changes { tag before rerouted rewired changes_file } {
  set changes [open $changes_file w]
  set counts [sort_cells $before $changes]
  foreach name $rerouted {
    puts $changes "rerouted $name"
  }
  foreach name $rewired {
    puts $changes "rewired $name"
  }
  close $changes
  puts [format "$tag: %d cells added, %d removed, %d resized, %d moved; %d nets rerouted, %d others rewired" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] \
    [llength $rerouted] [llength $rewired]]
  puts "$tag: changes listed in $changes_file"
  return $counts
}
