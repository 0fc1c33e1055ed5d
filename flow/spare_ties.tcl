# Spare tie nets

# Tie every spare input to a tie cell of its cluster
# The flip-flop's data, scan input, scan enable and clock go to a tie of their own, so that a later change can
# free the flip-flop without touching the gates' tie net. A tied clock also keeps the flip-flop off the tree.
foreach inst $spares {
  set name [$inst getName]
  if { [string match *_tie_* $name] } {
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType SIGNAL
    [$inst findITerm $tie_pin] connect $net
  }
}
set tied 0
foreach inst $spares {
  set name [$inst getName]
  if { [string match *_tie_* $name] } {
    continue
  }
  regexp {^(spare_c[0-9]+)_(.*)$} $name -> cluster kind
  set tie [expr { $kind eq "flop" ? "${cluster}_tie_flop" : "${cluster}_tie_gates" }]
  set net [$block findNet ${tie}_net]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] || ([[$iterm getMTerm] getIoType] eq "INPUT" \
                                   && [[$iterm getMTerm] getSigType] eq "CLOCK") } {
      $iterm connect $net
      incr tied
    }
  }
}
