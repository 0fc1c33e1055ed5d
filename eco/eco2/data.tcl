# Data path step of the power recovery ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/figures.tcl
source [file join [file dirname [info script]] common.tcl]
source $::env(FLOW_DIR)/eco_changes.tcl
load_design ${::eco_tag}_clock.odb ${::eco_tag}_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set spef_file $::env(OBJECTS_DIR)/${::eco_tag}.spef
set changes_file $::env(REPORTS_DIR)/${::eco_tag}_changes.rpt

# Hold every pin's slew under a margin of the kit's limit, where the release gives one
# 2.1's first sign-off found 32 pins at 320.1 ps against 320 ps behind a select inverter that the data step had
# taken from INVx4 to INVx1 at 319.9 ps in the stage.
if { [env_var_exists_and_non_empty RECOVERY_SLEW_LIMIT] } {
  set_max_transition $::env(RECOVERY_SLEW_LIMIT) [current_design]
}
source $::env(RESULTS_DIR)/${::eco_tag}_start_record.tcl
set data_reference [snapshot]

# Margins in ps
set setup_margin $::env(RECOVERY_SETUP_MARGIN)
set hold_margin $::env(RECOVERY_HOLD_MARGIN)
set bin_loop_margin [expr { $setup_margin + $::env(RECOVERY_BIN_LOOP_MARGIN) }]
read_routed_parasitics $spef_file

# Keep the clock trees out of the data path steps
set tree_cells [dict create]
foreach inst [clock_tree_buffers] {
  set_dont_touch [get_cells [$inst getName]]
  dict set tree_cells [$inst getName] 1
}
eco_figures clock

# Cells on bin_loop paths
# They keep the margin of bin_loop in every step below.
set bin_loop_cells [dict create]
foreach path [find_timing_paths -path_group bin_loop -path_delay max -scenes slow -slack_max 1e6 \
  -group_path_count 100000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { ![get_property $pin is_port] } {
      dict set bin_loop_cells [get_full_name [get_property $pin instance]] 1
    }
  }
}

# Every cell in the fan-in of a bin_loop end, where the release asks for it
# The worst path to each end names only part of the loop's cells, and a cell off those paths could give up the
# loop's margin down to the setup margin (2.1's first data step took bin_loop from 65.7 to 7.1 ps so).
if { [env_var_equals RECOVERY_BIN_LOOP_CONE 1] } {
  set bin_loop_ends {}
  foreach path [find_timing_paths -path_group bin_loop -path_delay max -scenes slow -slack_max 1e6 \
    -group_path_count 100000 -endpoint_path_count 1] {
    lappend bin_loop_ends [get_property $path endpoint]
  }
  foreach cell [get_fanin -to $bin_loop_ends -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { $inst ne "NULL" } {
      dict set bin_loop_cells [$inst getName] 1
    }
  }
}
puts "$::eco_tag: [dict size $bin_loop_cells] cells on bin_loop paths keep its margin"

# Flip-flops on the leaves that clock the memories' feeders
# A threshold swap changes a flip-flop's clock pin load and so its leaf's arrival, which would move the
# memories' leads, so these keep their cells.
set kept_cells [dict create]
if { [env_var_equals RECOVERY_KEEP_FEEDER_LEAVES 1] } {
  set leaf_nets [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach pin [macro_launch_pins $inst] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict set leaf_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $leaf_nets {
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "CLK" } {
        dict set kept_cells [[$iterm getInst] getName] 1
      }
    }
  }
  puts "$::eco_tag: [dict size $kept_cells] flip-flops on [dict size $leaf_nets] leaves of the memories' feeders keep their cells"
}

# Leakage of each cell at SS, where the release orders its candidates by it
set leakage [dict create]
if { [env_var_equals RECOVERY_ORDER leakage] } {
  set table [open $::env(RECOVERY_LEAKAGE_TABLE)]
  foreach line [split [read $table] \n] {
    if { [llength $line] == 2 } {
      dict set leakage {*}$line
    }
  }
  close $table
}

# Order candidates by slack, or by leakage where the release asks for it
# Each entry starts with the instance and its slack.
proc ordered { candidates } {
  global leakage
  set by_slack [lsort -real -decreasing -index 1 $candidates]
  if { ![env_var_equals RECOVERY_ORDER leakage] } {
    return $by_slack
  }
  set keyed [lmap entry $by_slack {
    set master [[[lindex $entry 0] getMaster] getName]
    if { ![dict exists $leakage $master] } {
      error "$::eco_tag: no leakage of $master in $::env(RECOVERY_LEAKAGE_TABLE)"
    }
    list [dict get $leakage $master] $entry
  }]
  return [lmap item [lsort -real -decreasing -index 0 $keyed] { lindex $item 1 }]
}

# Count the changes where the release asks only for the count
# Counted alone, each change is undone before the next is tried. Counted together, they stay, as in the
# step itself, but nothing is routed or written.
set counting [expr { [env_var_exists_and_non_empty RECOVERY_COUNT] ? $::env(RECOVERY_COUNT) : "" }]
set counted {}
proc keep_or_count { inst start_master cell } {
  global counting counted
  if { $counting ne "" } {
    lappend counted [list [$inst getName] $start_master $cell]
  }
  if { $counting eq "alone" } {
    replace_cell [$inst getName] $start_master
  }
}

# Worst setup slack over a cell's pins
proc cell_slack { inst } {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set slack [get_property [sta_pin $iterm] slack_max]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc cell_hold_slack { inst } {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set slack [get_property [sta_pin $iterm] slack_min]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc data_cell { inst } {
  global tree_cells kept_cells
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" || [fill_master [$master getName]] } {
    return 0
  }
  if { [dict exists $tree_cells [$inst getName]] || [$inst isDoNotTouch] || [dict exists $kept_cells [$inst getName]] } {
    return 0
  }
  return [regexp {^(?!ICG).*_ASAP7_75t_(R|L|SL)$} [$master getName]]
}

# Check the margins at a cell and at the loads of its outputs
# The timer takes the slowest edge at a pin over all of its inputs, so a slower edge into a load also slows
# the paths that only pass through that load. Those paths show at the load's pins.
proc margin_of { inst } {
  global setup_margin bin_loop_margin bin_loop_cells
  return [expr { [dict exists $bin_loop_cells [$inst getName]] ? $bin_loop_margin : $setup_margin }]
}

proc margins_hold { inst { extra 0.0 } } {
  global hold_margin
  set cells [dict create [$inst getName] $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      if { ![$other isOutputSignal] } {
        dict set cells [[$other getInst] getName] [$other getInst]
      }
    }
  }
  dict for {name cell} $cells {
    if { [[$cell getMaster] isBlock] } {
      continue
    }
    if { [cell_slack $cell] < [margin_of $cell] + $extra || [cell_hold_slack $cell] < $hold_margin } {
      return 0
    }
  }
  return 1
}

# Try cells in turn on an instance, and keep the first that holds the margins and the limits
# A cell holds the limits if the count of slew and capacitance violations does not grow.
proc limit_violations { } {
  return [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
}

proc try_masters { inst cells } {
  set name [$inst getName]
  set start_master [[$inst getMaster] getName]
  set violations [limit_violations]
  foreach cell $cells {
    if { ![usable_cell $cell] } {
      continue
    }
    replace_cell $name $cell
    if { [margins_hold $inst] && [limit_violations] <= $violations } {
      return $cell
    }
  }
  replace_cell $name $start_master
  return ""
}

# Move data cells to a higher threshold voltage
# The swap keeps the cell's footprint and pins, so no wire changes. Cells with the most slack go first.
set candidates {}
foreach inst [$block getInsts] {
  if { [data_cell $inst] && ![string match *_ASAP7_75t_R [[$inst getMaster] getName]] } {
    set slack [cell_slack $inst]
    if { $slack > [margin_of $inst] } {
      lappend candidates [list $inst $slack]
    }
  }
}
set swapped 0
foreach entry [ordered $candidates] {
  set inst [lindex $entry 0]
  set start_master [[$inst getMaster] getName]
  regexp {^(.*)_ASAP7_75t_(L|SL)$} $start_master -> base flavor
  set cells [list ${base}_ASAP7_75t_R]
  if { $flavor eq "SL" } {
    lappend cells ${base}_ASAP7_75t_L
  }
  set cell [try_masters $inst $cells]
  if { $cell ne "" } {
    incr swapped
    keep_or_count $inst $start_master $cell
  }
}
puts "$::eco_tag: $swapped of [llength $candidates] data cells moved to a higher threshold voltage"
power_figures swapped

# Resize buffers and inverters down
# A smaller cell fits inside the footprint of the one it replaces, so it stays where it is and only its nets
# are wired again.
set size_steps {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
set candidates {}
foreach inst [$block getInsts] {
  if { ![data_cell $inst] || ![regexp {^(BUF|INV)(x[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} \
         [[$inst getMaster] getName] -> kind size flavor] } {
    continue
  }
  set slack [cell_slack $inst]
  if { $slack > [margin_of $inst] } {
    lappend candidates [list $inst $slack $kind $kind$size $flavor]
  }
}
set downsized 0
foreach entry [ordered $candidates] {
  lassign $entry inst slack kind current flavor
  set steps [dict get $size_steps $kind]
  set index [lsearch -exact $steps $current]
  if { $index <= 0 } {
    continue
  }
  set start_master [[$inst getMaster] getName]
  set cells [lmap size [lrange $steps 0 [expr { $index - 1 }]] { format %s_ASAP7_75t_%s $size $flavor }]
  set cell [try_masters $inst $cells]
  if { $cell ne "" } {
    incr downsized
    keep_or_count $inst $start_master $cell
  }
}
puts "$::eco_tag: $downsized of [llength $candidates] buffers and inverters resized down"

# Write the count and stop, where only the count was asked for
if { $counting ne "" } {
  slvt_share counted
  set count_file [open $::env(REPORTS_DIR)/${::eco_tag}_count_$counting.tsv w]
  puts $count_file "instance\tfrom\tto"
  foreach entry $counted {
    puts $count_file [join $entry \t]
  }
  close $count_file
  puts "$::eco_tag: counted [llength $counted] changes, $counting, in\
    $::env(REPORTS_DIR)/${::eco_tag}_count_$counting.tsv"
  exit
}

# Remove repair buffers and inverter pairs
# The loads move to the input net of the chain first, and go back where a margin or a limit then fails. The
# start's parasitics have no wire for the new connection, so removals keep a margin of their own on top.
set removal_margin [expr { $setup_margin + $::env(RECOVERY_REMOVAL_MARGIN) }]

proc move_loads { from to } {
  set moved {}
  foreach iterm [$from getITerms] {
    if { ![$iterm isOutputSignal] } {
      $iterm disconnect
      $iterm connect $to
      lappend moved $iterm
    }
  }
  return $moved
}

proc chain_holds { input moved } {
  global removal_margin setup_margin
  set driver [net_driver $input]
  set insts [lmap iterm $moved { $iterm getInst }]
  if { $driver ne "NULL" } {
    lappend insts [$driver getInst]
  }
  foreach inst $insts {
    if { ![margins_hold $inst [expr { $removal_margin - $setup_margin }]] } {
      return 0
    }
  }
  return 1
}

proc signal_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

set chains {}
foreach inst [$block getInsts] {
  if { ![data_cell $inst] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { [regexp {^BUF} $master] && [regexp {^(rebuffer|split|load_slew|wire|max_cap)} [$inst getName]] } {
    lappend chains [list [$inst getName]]
  } elseif { [regexp {^INV} $master] } {
    set output [[$inst findITerm Y] getNet]
    set loads [signal_loads $output]
    if { [llength $loads] == 1 && [llength [$output getBTerms]] == 0 } {
      set next [[lindex $loads 0] getInst]
      if { [regexp {^INV} [[$next getMaster] getName]] && [data_cell $next] } {
        lappend chains [list [$inst getName] [$next getName]]
      }
    }
  }
}
set removed_buffers 0
set removed_pairs 0
set taken [dict create]
foreach names $chains {
  set overlap 0
  foreach name $names {
    if { [dict exists $taken $name] } {
      set overlap 1
    }
  }
  if { $overlap } {
    continue
  }
  set chain [lmap name $names { $block findInst $name }]
  set input [[[lindex $chain 0] findITerm A] getNet]
  set output [[[lindex $chain end] findITerm Y] getNet]
  if { $input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] } {
    continue
  }

  # Keep the buffers at the ports, where the release asks for it
  # 2.1's second sign-off found obs_data[24] meeting logic, after the step had removed the repair buffer behind it.
  if { [env_var_equals RECOVERY_KEEP_PORT_BUFFERS 1] && [llength [$input getBTerms]] } {
    continue
  }
  set violations [limit_violations]
  set moved [move_loads $output $input]
  if { [chain_holds $input $moved] && [limit_violations] <= $violations } {
    foreach inst $chain {
      dict set taken [$inst getName] 1
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    if { [llength $chain] == 1 } {
      incr removed_buffers
    } else {
      incr removed_pairs
    }
  } else {
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $output
    }
  }
}
puts "$::eco_tag: removed $removed_buffers repair buffers and $removed_pairs inverter pairs of [llength $chains] tried"
power_figures removed

# Repair hold at FF where the clock's new skew took it under the margin
set hold_misses [ends_under min $hold_margin]
if { $hold_misses > 0 } {
  puts "$::eco_tag: $hold_misses hold ends under $hold_margin ps, repaired"
  repair_timing -hold -hold_margin $hold_margin
}

# Route the changes and time the routed result
remove_fillers
lassign [place_and_route routed $data_reference] rerouted rewired
set rerouted [lsort -unique [concat $clock_rerouted $rerouted]]
set rewired [lsort -unique [concat $clock_rewired $rewired]]
read_routed_parasitics $spef_file
set misses [eco_figures routed]

# Repair what the routed wires took under a margin
# The estimate before routing lacks the wires of moved loads, so a removal can come out slower once routed.
if { [tcl::mathop::+ {*}[dict values $misses]] > 0 } {
  set reference [snapshot]
  remove_fillers
  if { [dict get $misses slew] + [dict get $misses capacitance] + [dict get $misses fanout] > 0 } {
    repair_design
  }
  if { [dict get $misses setup] + [dict get $misses bin_loop] > 0 } {
    repair_timing -setup -setup_margin $setup_margin
  }
  if { [ends_under min $hold_margin] > 0 } {
    repair_timing -hold -hold_margin $hold_margin
  }
  lassign [place_and_route repaired $reference] repaired_nets repaired_rewired
  set rerouted [lsort -unique [concat $rerouted $repaired_nets]]
  set rewired [lsort -unique [concat $rewired $repaired_rewired]]
  read_routed_parasitics $spef_file
  set misses [eco_figures repaired]
}

# Mend a memory's lead that routing took under its floor, where the release asks for it
# The router rewires clock nets beside the nets that it routes again, which moved OBS's lead by tenths of a ps.
# A faster threshold voltage on the buffers that clock the memory alone keeps their pins and wires and brings
# its clock earlier. A swap stays only if every memory then keeps its floor and no margin or limit gets worse.
proc lead_short { macro } {
  dict for {corner lead} [dict get [macro_leads] $macro] {
    set floor [expr { min($::env(RECOVERY_MEMORY_LEAD), [dict get $::start_leads $macro $corner]) }]
    if { $lead < $floor - 0.005 } {
      return 1
    }
  }
  return 0
}

if { [env_var_equals RECOVERY_MEND_LEADS 1] && [dict exists $misses lead] && [dict get $misses lead] > 0 } {
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || ![lead_short [$inst getName]] } {
      continue
    }
    set buffers {}
    set net [[lindex [macro_clock_iterms $inst] 0] getNet]
    while { [llength $buffers] < 3 } {
      set driver [net_driver $net]
      if { $driver eq "NULL" || [llength [$net getITerms]] != 2 } {
        break
      }
      lappend buffers [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set mended 0
    foreach buffer $buffers {
      set name [$buffer getName]
      set start_master [[$buffer getMaster] getName]
      if { ![regexp {^(.*)_ASAP7_75t_(R|L)$} $start_master -> base flavor] } {
        continue
      }
      set hold_ends [ends_under min $hold_margin]
      set setup_ends [ends_under max $setup_margin]
      set violations [limit_violations]
      unset_dont_touch [get_cells $name]
      foreach cell [expr { $flavor eq "R" ? [list ${base}_ASAP7_75t_L ${base}_ASAP7_75t_SL] : [list ${base}_ASAP7_75t_SL] }] {
        replace_cell $name $cell
        if { [lead_misses mend] == 0 && [ends_under min $hold_margin] <= $hold_ends
             && [ends_under max $setup_margin] <= $setup_ends && [limit_violations] <= $violations } {
          puts "$::eco_tag: [$inst getName] leads again with $name as $cell"
          set mended 1
          break
        }
        replace_cell $name $start_master
      }
      set_dont_touch [get_cells $name]
      if { $mended } {
        break
      }
    }
  }
  set misses [eco_figures mended]
}

# Stop where a memory lost lead, which no repair round mends
if { [dict exists $misses lead] && [dict get $misses lead] > 0 } {
  write_db $::env(RESULTS_DIR)/${::eco_tag}-failed.odb
  error "$::eco_tag: [dict get $misses lead] memory leads under their floor"
}

# Sort the cells into added, removed, resized and moved ones
set counts [write_changes $::eco_tag $before $rerouted $rewired $changes_file]
if { [tcl::mathop::+ {*}[dict values $counts]] == 0 } {
  error "$::eco_tag: the ECO changed nothing"
}
write_db $::env(RESULTS_DIR)/5_route.odb
