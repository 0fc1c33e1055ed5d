# Clock leaves of the port registers

# Bring the port registers' leaves to their clock's mean
# Port budgets count from the mean arrival, so a port register away from it loses or
# gains that much. A leaf more than 10 ps early at the fast corner gets buffers in
# front, and one more than 10 ps late is hung anew higher in its own gate's tree.
estimate_parasitics -placement
dict for {clock pins} [port_register_pins] {
  set mean [mean_arrival [register_clock_pins $clock] fast]
  set leaves {}
  foreach pin $pins {
    lappend leaves [[$block findITerm [get_full_name $pin]] getNet]
  }
  foreach net [lsort -unique $leaves] {
    set registers {}
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "CLK" } {
        lappend registers [sta_pin $iterm]
      }
    }
    set arrival [mean_arrival $registers fast]
    set driver [net_driver $net]
    if { abs($arrival - $mean) <= 10 || $driver eq "NULL" || ![is_tree_buffer [$driver getInst]] } {
      continue
    }
    set load [[$driver getInst] findITerm A]
    if { $arrival < $mean } {
      lassign [delay_loads [$net getName] [list $load] $registers $mean 5 fast] moved steps
      set parent [$load getNet]
    } else {
      set hung [hang_on_tree [$net getName] [list $load] $registers [tree_source [$load getNet]] \
        $mean 5 fast 0]
      if { $hung eq "" } {
        puts [format "cts: leaf %s of %s stays at %.1f ps against a mean of %.1f" \
          [$net getName] $clock $arrival $mean]
        continue
      }
      lassign $hung parent moved steps
    }
    puts [format "cts: leaf %s of %s moved from %.1f to %.1f ps (mean %.1f) below %s, %d buffers" \
      [$net getName] $clock $arrival $moved $mean [$parent getName] $steps]
  }
}
