# Wire surgery for the metal-only ECO

# Read a net's wire as pieces: one segment or one via each
# A piece is a dict with kind, layer, points, ext, via and rectangles on each layer it occupies.
proc wire_pieces { net } {
  set pieces {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $pieces
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set type ROUTED
  set rule ""
  set points {}
  set piece {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION \
           || $op == $odb::dbWireDecoder_SHORT } {
      set layer [$decoder getLayer]
      set type [$decoder getWireType]
      set rule ""
      set points {}
    } elseif { $op == $odb::dbWireDecoder_RULE } {
      set rule [$decoder getRule]
    } elseif { $op == $odb::dbWireDecoder_POINT } {
      lassign [$decoder getPoint] x y
      lappend points [list $x $y -1]
      if { [llength $points] == 2 } {
        lappend pieces [dict create kind segment layer $layer type $type points $points rule $rule]
        set points [lrange $points 1 1]
      }
    } elseif { $op == $odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint_ext] x y ext
      lappend points [list $x $y $ext]
      if { [llength $points] == 2 } {
        lappend pieces [dict create kind segment layer $layer type $type points $points rule $rule]
        set points [lrange $points 1 1]
      }
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
      set via [$decoder getTechVia]
      lassign [lindex $points end] x y
      lappend pieces [dict create kind via layer $layer type $type points [list [list $x $y -1]] via $via \
                        rule $rule]
      if { [[$via getBottomLayer] getName] == [$layer getName] } {
        set layer [$via getTopLayer]
      } else {
        set layer [$via getBottomLayer]
      }
    } elseif { $op == $odb::dbWireDecoder_RECT } {
      lassign [lindex $points end] x y
      lappend pieces [dict create kind rect layer $layer type $type points [list [list $x $y -1]] \
        rect [$decoder getRect] rule $rule]
    } elseif { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    } elseif { $op == $odb::dbWireDecoder_ITERM || $op == $odb::dbWireDecoder_BTERM } {
      continue
    } else {
      error "wires: opcode $op in the wire of [$net getName] is not handled"
    }
  }
  return $pieces
}

# Rectangles of a piece, as a list of {layer_name x1 y1 x2 y2}
proc piece_shapes { piece } {
  set layer [dict get $piece layer]
  set shapes {}
  switch [dict get $piece kind] {
    segment {
      lassign [dict get $piece points] first second
      lassign $first x1 y1 e1
      lassign $second x2 y2 e2
      set half [expr { [$layer getWidth] / 2 }]
      if { [dict exists $piece rule] && [dict get $piece rule] ne "" } {
        set half [expr { [[dict get $piece rule] getWidth] / 2 }]
      }
      if { $e1 < 0 } { set e1 $half }
      if { $e2 < 0 } { set e2 $half }
      if { $x1 > $x2 || $y1 > $y2 } {
        lassign [list $x2 $y2 $e2 $x1 $y1 $e1] x1 y1 e1 x2 y2 e2
      }
      if { $y1 == $y2 } {
        lappend shapes [list [$layer getName] [expr { $x1 - $e1 }] [expr { $y1 - $half }] \
                          [expr { $x2 + $e2 }] [expr { $y2 + $half }]]
      } else {
        lappend shapes [list [$layer getName] [expr { $x1 - $half }] [expr { $y1 - $e1 }] \
                          [expr { $x2 + $half }] [expr { $y2 + $e2 }]]
      }
    }
    via {
      lassign [lindex [dict get $piece points] 0] x y
      foreach box [[dict get $piece via] getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr { $x + [$box xMin] }] \
                          [expr { $y + [$box yMin] }] [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
      }
    }
    rect {
      lassign [lindex [dict get $piece points] 0] x y
      lassign [dict get $piece rect] x1 y1 x2 y2
      lappend shapes [list [$layer getName] [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] \
                        [expr { $y + $y2 }]]
    }
  }
  return $shapes
}

proc shapes_touch { first second } {
  foreach a $first {
    lassign $a la ax1 ay1 ax2 ay2
    foreach b $second {
      lassign $b lb bx1 by1 bx2 by2
      if { $la eq $lb && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2 } {
        return 1
      }
    }
  }
  return 0
}

# Shapes of an instance pin in the layout
proc iterm_shapes { iterm } {
  set shapes {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { $layer == "NULL" } {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

# Write a net's wire again from pieces, each path with the given wire type
proc write_pieces { net pieces type } {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  if { [llength $pieces] == 0 } {
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach piece $pieces {
    set layer [dict get $piece layer]
    if { [dict exists $piece rule] && [dict get $piece rule] ne "" } {
      $encoder newPath $layer $type [dict get $piece rule]
    } else {
      $encoder newPath $layer $type
    }
    switch [dict get $piece kind] {
      segment {
        foreach point [dict get $piece points] {
          lassign $point x y ext
          if { $ext < 0 } {
            $encoder addPoint $x $y
          } else {
            $encoder addPoint $x $y $ext 0
          }
        }
      }
      via {
        lassign [lindex [dict get $piece points] 0] x y
        $encoder addPoint $x $y
        $encoder addTechVia [dict get $piece via]
      }
      rect {
        lassign [lindex [dict get $piece points] 0] x y
        $encoder addPoint $x $y
        lassign [dict get $piece rect] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
      }
    }
  }
  $encoder end
}

# Remove the pieces on the given layers that lead only to a cut pin
# The pieces are pruned from the pin outwards while each one hangs free (one neighbour at most) and touches no
# other pin of the net, so the pruning stops at the junction with the rest of the net, and one piece short of a
# held layer.
# With every_leaf set, the pruning starts from every piece instead of those at the cut pin.
proc cut_pin_pieces { net cut_shapes other_pins layers { every_leaf 0 } } {
  set pieces [wire_pieces $net]
  set count [llength $pieces]
  set shapes {}
  foreach piece $pieces {
    lappend shapes [piece_shapes $piece]
  }
  set removed {}
  set frontier {}
  for { set i 0 } { $i < $count } { incr i } {
    if { $every_leaf || [shapes_touch [lindex $shapes $i] $cut_shapes] } {
      lappend frontier $i
    }
  }
  while { [llength $frontier] > 0 } {
    set i [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if { [dict exists $removed $i] } {
      continue
    }
    set piece [lindex $pieces $i]
    set piece_layers [lsort -unique [lmap shape [lindex $shapes $i] { lindex $shape 0 }]]
    set allowed 1
    foreach name $piece_layers {
      if { [lsearch -exact $layers $name] < 0 } {
        set allowed 0
      }
    }
    if { !$allowed } {
      continue
    }
    # A piece that touches a held piece stays, and so does a segment that touches a via which touches one, so that
    # the wire left below a held via keeps a segment and the area that it gives; a piece on the cut pin goes anyway
    set on_pin [shapes_touch [lindex $shapes $i] $cut_shapes]
    if { !$on_pin && [beside_held $i $pieces $shapes $removed $layers] } {
      continue
    }
    set touches_pin 0
    foreach pin_shapes $other_pins {
      if { [shapes_touch [lindex $shapes $i] $pin_shapes] } {
        set touches_pin 1
      }
    }
    if { $touches_pin } {
      continue
    }
    set neighbours {}
    for { set j 0 } { $j < $count } { incr j } {
      if { $j != $i && ![dict exists $removed $j] && [shapes_touch [lindex $shapes $i] [lindex $shapes $j]] } {
        lappend neighbours $j
      }
    }
    # A via or segment whose neighbours all touch one another is a leaf of the tree
    set leaf [expr { [llength $neighbours] <= 1 }]
    if { !$leaf && [dict get $piece kind] eq "segment" } {
      set leaf [pieces_one_side $i $neighbours $shapes $pieces]
    } elseif { !$leaf && [dict get $piece kind] eq "via" } {
      set leaf [via_one_side $i $neighbours $shapes]
    }
    if { $leaf } {
      dict set removed $i 1
      lappend frontier {*}$neighbours
    }
  }
  set kept {}
  set gone {}
  for { set i 0 } { $i < $count } { incr i } {
    if { [dict exists $removed $i] } {
      lappend gone [lindex $pieces $i]
    } else {
      lappend kept [lindex $pieces $i]
    }
  }
  return [list $kept $gone]
}

# True if every neighbour of a segment meets it at the same end, so that its other end hangs free
# Pieces that meet at one end overlap one another there, so the segment joins nothing that would part without it.
# A neighbour that overlaps the boxes of both ends, as beside a short segment, counts at both.
proc pieces_one_side { index neighbours shapes pieces } {
  set piece [lindex $pieces $index]
  lassign [dict get $piece points] first second
  set layer [[dict get $piece layer] getName]
  set half [expr { [[dict get $piece layer] getWidth] / 2 }]
  set zones {}
  foreach j $neighbours {
    set touched 0
    foreach end {0 1} point [list $first $second] {
      lassign $point x y
      set bx1 [expr { $x - $half }]
      set by1 [expr { $y - $half }]
      set bx2 [expr { $x + $half }]
      set by2 [expr { $y + $half }]
      foreach shape [lindex $shapes $j] {
        lassign $shape other x1 y1 x2 y2
        if { $other eq $layer && $x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2 } {
          dict set zones $end 1
          set touched 1
        }
      }
    }
    if { !$touched } {
      dict set zones middle 1
    }
  }
  return [expr { [dict size $zones] <= 1 && ![dict exists $zones middle] }]
}

# True if every neighbour of a via meets it on the same metal layer
proc via_one_side { index neighbours shapes } {
  set sides {}
  foreach shape [lindex $shapes $index] {
    foreach j $neighbours {
      if { [shapes_touch [list $shape] [lindex $shapes $j]] } {
        dict set sides [lindex $shape 0] 1
      }
    }
  }
  return [expr { [dict size $sides] <= 1 }]
}

# Shapes of pieces merged along their tracks: a dict from layer and track to sorted, joined intervals
# Segments that the router splits or joins then compare equal to the metal that they cover.
proc track_cover { pieces } {
  set tracks [dict create]
  foreach piece $pieces {
    foreach shape [piece_shapes $piece] {
      lassign $shape layer x1 y1 x2 y2
      if { $x2 - $x1 >= $y2 - $y1 } {
        dict lappend tracks [list $layer h $y1 $y2] [list $x1 $x2]
      } else {
        dict lappend tracks [list $layer v $x1 $x2] [list $y1 $y2]
      }
    }
  }
  set merged [dict create]
  dict for {key intervals} $tracks {
    set joined {}
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval low high
      if { [llength $joined] > 0 && $low <= [lindex $joined end 1] } {
        lset joined end 1 [expr { max([lindex $joined end 1], $high) }]
      } else {
        lappend joined [list $low $high]
      }
    }
    dict set merged $key $joined
  }
  return $merged
}

# Shapes of the pieces that the cover does not hold, as {layer x1 y1 x2 y2}
proc uncovered_shapes { pieces cover } {
  set missing {}
  foreach piece $pieces {
    foreach shape [piece_shapes $piece] {
      lassign $shape layer x1 y1 x2 y2
      if { $x2 - $x1 >= $y2 - $y1 } {
        set key [list $layer h $y1 $y2]
        set low $x1
        set high $x2
      } else {
        set key [list $layer v $x1 $x2]
        set low $y1
        set high $y2
      }
      set held 0
      if { [dict exists $cover $key] } {
        foreach interval [dict get $cover $key] {
          if { [lindex $interval 0] <= $low && $high <= [lindex $interval 1] } {
            set held 1
            break
          }
        }
      }
      if { !$held } {
        lappend missing $shape
      }
    }
  }
  return $missing
}

# Pins of a net that its wire does not join to the first pin, through wire pieces and the pins' own shapes
proc unjoined_pins { net } {
  set nodes {}
  foreach piece [wire_pieces $net] {
    lappend nodes [piece_shapes $piece]
  }
  set pins [$net getITerms]
  set first [llength $nodes]
  foreach iterm $pins {
    lappend nodes [iterm_shapes $iterm]
  }
  set count [llength $nodes]
  if { [llength $pins] < 2 } {
    return {}
  }
  set reached [dict create $first 1]
  set queue [list $first]
  while { [llength $queue] > 0 } {
    set i [lindex $queue 0]
    set queue [lrange $queue 1 end]
    for { set j 0 } { $j < $count } { incr j } {
      if { ![dict exists $reached $j] && [shapes_touch [lindex $nodes $i] [lindex $nodes $j]] } {
        dict set reached $j 1
        lappend queue $j
      }
    }
  }
  set missing {}
  set index $first
  foreach iterm $pins {
    if { ![dict exists $reached $index] } {
      lappend missing [format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    incr index
  }
  return $missing
}

proc piece_held { index shapes layers } {
  foreach shape [lindex $shapes $index] {
    if { [lsearch -exact $layers [lindex $shape 0]] < 0 } {
      return 1
    }
  }
  return 0
}

proc beside_held { index pieces shapes removed layers } {
  set count [llength $pieces]
  for { set j 0 } { $j < $count } { incr j } {
    if { $j == $index || [dict exists $removed $j] || ![shapes_touch [lindex $shapes $index] [lindex $shapes $j]] } {
      continue
    }
    if { [piece_held $j $shapes $layers] } {
      return 1
    }
    if { [dict get [lindex $pieces $index] kind] eq "segment" && [dict get [lindex $pieces $j] kind] eq "via" } {
      for { set k 0 } { $k < $count } { incr k } {
        if { $k != $j && $k != $index && ![dict exists $removed $k] && [piece_held $k $shapes $layers] \
               && [shapes_touch [lindex $shapes $j] [lindex $shapes $k]] } {
          return 1
        }
      }
    }
  }
  return 0
}
