# Synthesis of dpd_adapt at the slow corner

if {[llength $argv] < 2} {
    error "usage: gatesyn tools/synth.tcl OUT FILE_LIST \[SDC\]"
}
set root [file normalize [file join [file dirname [info script]] ..]]
set out [file normalize [lindex $argv 0]]
set file_list [file normalize [lindex $argv 1]]
set sdc [file normalize [expr {[llength $argv] > 2 ? [lindex $argv 2] : "$root/constraints/dpd_adapt_func.sdc"}]]
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]
file mkdir $out
set_thread_count $threads

# Read the SS views of all three flavours; the memories come last, since the first file sets the units
set kit $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    read_liberty $kit/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $kit/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
set memories {fakeram7_2048x39 fakeregfile_128x64 fakeram7_128x64}
if {[info exists env(SYNTH_MEMORIES)]} {
    set memories $env(SYNTH_MEMORIES)
}
foreach memory $memories {
    read_liberty $kit/$memory.lib
}

# Bar the platform's cells, and every flip-flop that the layout's scan swap cannot replace
# DFFHQx4 and the falling-edge and latch cells have no SDFH twin. The set-reset flip-flop stays free for the
# reset synchronizers, and a check after synthesis keeps it out of everything else.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4_* DFFLQ* DHLx* DLLx*
}

# Read the sources in the order of the list
set sources {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[string match "-*" $line] || [string match "+*" $line]} {
        error "$file_list: option '$line' is not understood here"
    }
    if {[file pathtype $line] ne "absolute"} {
        set line [file join $root $line]
    }
    lappend sources $line
}
close $channel
puts "synth: [llength $sources] sources from $file_list"
read_rtl -top dpd_adapt $sources

# Keep registers as written, in their own polarity, so that they pair with the RTL's
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .

# Give each constant output a tie cell of its own, so that the layout can take scan_out over
set_tie_cells -per_port

# For the counts by unit, group the cells into their modules after optimising across the borders
set by_unit [expr {[info exists env(SYNTH_UNITS)] && $env(SYNTH_UNITS)}]
if {$by_unit} {
    set_keep_hierarchy -all -across
}

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' clock, so the tree's latency must not move them here.
set_clock_latency 0 [all_clocks]

# Keep 30 ps of setup slack on the bin accumulation loop, as sign-off asks of the bin_loop group.
set loop_sum [expr {$by_unit ? "u_bin/loop_sum_*" : "u_bin.loop_sum_*"}]
set_path_margin 30 -to [get_cells $loop_sum]

# Keep the hand-placed clock gates, even where an enable looks constant
set clock_gates {}
foreach cell [get_cells *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [string match ICG* [get_name $master]]} {
        lappend clock_gates $cell
    }
}
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $out/stages

# Stop if a flip-flop without a scan twin lies outside the reset synchronizers
set misplaced {}
foreach cell [get_cells *] {
    set master [get_property $cell liberty_cell]
    if {$master eq "" || ![string match DFF* [get_name $master]] || [string match DFFHQN* [get_name $master]]} continue
    if {![string match {*_reset_sync[./]*} [get_full_name $cell]]} {
        lappend misplaced "[get_full_name $cell] ([get_name $master])"
    }
}
if {[llength $misplaced]} {
    error "synth: [llength $misplaced] flip-flops have no scan twin: [lrange $misplaced 0 9]"
}

# Write the netlist and the reports
if {$by_unit} {
    write_netlist -flat -paths $out/dpd_adapt.v
} else {
    write_netlist $out/dpd_adapt.v
}
write_register_record $out/dpd_adapt.registers.tsv
report_results > $out/dpd_adapt.results.txt
report_cell_usage -flat > $out/dpd_adapt.stat.txt
report_estimate -path_count 4 > $out/dpd_adapt.estimate.txt
report_checks -group_path_count 5 > $out/dpd_adapt.timing.txt
report_checks -to [get_cells $loop_sum] -path_count 3 > $out/dpd_adapt.bin_loop.txt
report_self_check
