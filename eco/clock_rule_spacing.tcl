# Signal metal inside the spacing of a net's non-default rule, measured on the database's own
# shapes. Every wire and via box of a rule net on a layer where its rule widens the spacing is
# compared with the wire and via boxes of every other routed net on that layer.
read_db $env(CHECK_ODB)
set block [ord::get_db_block]
set report $env(CHECK_REPORT)
set bin_size [expr {5 * [$block getDbUnitsPerMicron]}]

# BOXES OF A NET
proc net_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set dx [expr {[$shape xMin] - [[$via getBBox] xMin]}]
    set dy [expr {[$shape yMin] - [[$via getBBox] yMin]}]
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      lappend boxes [list [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }
  return $boxes
}

# RULE NETS
# A rule net's wire keeps its rule only on paths that carry it. Paths without one (written as
# TAPER), patches and vias keep the layer's own spacing and are left out. Only layers whose rule
# spacing exceeds the layer's own minimum count.
proc rule_paths {net} {
  set paths {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set rule "NULL"
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [$decoder getLayer]
      set rule "NULL"
      set last {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && $rule ne "NULL"} {
        lappend paths [list $layer $rule {*}$last {*}$point]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [$decoder getLayer]
      set rule "NULL"
    }
  }
  return $paths
}

set rule_boxes [dict create]
set rule_nets 0
set rule_length 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
  incr rule_nets
  foreach path [rule_paths $net] {
    lassign $path layer rule px1 py1 px2 py2
    set s [$rule getSpacing]
    if {$s <= [$layer getSpacing]} continue
    set half [expr {[$rule getWidth] / 2}]
    set x1 [expr {min($px1, $px2) - $half}]
    set x2 [expr {max($px1, $px2) + $half}]
    set y1 [expr {min($py1, $py2) - $half}]
    set y2 [expr {max($py1, $py2) + $half}]
    incr rule_length [expr {abs($px2 - $px1) + abs($py2 - $py1)}]
    set layer [$layer getName]
    for {set bx [expr {($x1 - $s) / $bin_size}]} {$bx <= ($x2 + $s) / $bin_size} {incr bx} {
      for {set by [expr {($y1 - $s) / $bin_size}]} {$by <= ($y2 + $s) / $bin_size} {incr by} {
        dict lappend rule_boxes "$layer,$bx,$by" [list [$net getName] $s $x1 $y1 $x2 $y2]
      }
    }
  }
}
# BAD CASE
# With CHECK_BAD set, a wire of a new net is drawn beside the first rule path at the layer's own
# spacing, which the check must find.
if {[info exists env(CHECK_BAD)] && $env(CHECK_BAD)} {
  set found 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    foreach path [rule_paths $net] {
      lassign $path layer rule px1 py1 px2 py2
      if {[$rule getSpacing] > [$layer getSpacing] && [expr {abs($px2 - $px1) + abs($py2 - $py1)}] > 0} {
        set found 1
        break
      }
    }
    if {$found} break
  }
  if {!$found} {
    error "clock rule spacing: bad case, no rule path to draw beside"
  }
  set offset [expr {[$rule getWidth] / 2 + [$layer getSpacing] + [$layer getWidth] / 2}]
  set bad [odb::dbNet_create $block bad_clock_neighbour]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $bad]
  $encoder newPath $layer ROUTED
  if {$py1 == $py2} {
    $encoder addPoint $px1 [expr {$py1 + $offset}]
    $encoder addPoint $px2 [expr {$py2 + $offset}]
  } else {
    $encoder addPoint [expr {$px1 + $offset}] $py1
    $encoder addPoint [expr {$px2 + $offset}] $py2
  }
  $encoder end
  puts "clock rule spacing: bad case, a wire of bad_clock_neighbour beside [$net getName] on [$layer getName]"
}

if {$rule_nets == 0} {
  error "clock rule spacing: no net has a non-default rule"
}

# OTHER NETS
# A place is one pair of nets on one layer. Distances are edge to edge: a box counts when it
# lies inside the rule spacing both across and along the rule net's box.
set places [dict create]
set checked 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  foreach box [net_boxes $net] {
    lassign $box layer x1 y1 x2 y2
    set bx1 [expr {$x1 / $bin_size}]
    set by1 [expr {$y1 / $bin_size}]
    for {set bx $bx1} {$bx <= $x2 / $bin_size} {incr bx} {
      for {set by $by1} {$by <= $y2 / $bin_size} {incr by} {
        if {![dict exists $rule_boxes "$layer,$bx,$by"]} continue
        incr checked
        foreach item [dict get $rule_boxes "$layer,$bx,$by"] {
          lassign $item rule_net s rx1 ry1 rx2 ry2
          if {$rule_net eq $name} continue
          set gap_x [expr {max($rx1 - $x2, $x1 - $rx2)}]
          set gap_y [expr {max($ry1 - $y2, $y1 - $ry2)}]
          if {$gap_x >= $s || $gap_y >= $s} continue
          set gap [expr {max($gap_x, $gap_y)}]
          set key "$rule_net $name $layer"
          if {![dict exists $places $key] || $gap < [lindex [dict get $places $key] 0]} {
            dict set places $key [list $gap $s [expr {max($x1, $rx1)}] [expr {max($y1, $ry1)}]]
          }
        }
      }
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
set out [open $report w]
puts $out "# rule net, other net, layer, gap (um), rule spacing (um), at x y (um)"
dict for {key value} $places {
  lassign $value gap s x y
  puts $out [format "%s %.3f %.3f %.3f %.3f" $key [expr {$gap / double($dbu)}] [expr {$s / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $out
puts [format "clock rule spacing: %d rule nets, %.1f um of wire under a wider spacing, %d places of other metal inside it" \
  $rule_nets [expr {$rule_length / double($dbu)}] [dict size $places]]
if {[dict size $places]} {
  error "clock rule spacing: other metal inside a non-default rule's spacing, see $report"
}
