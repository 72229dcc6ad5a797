# RESERVED TRACKS
# One track in four of M6 and M7 stays free across the die for the chip's routing, as routing
# blockages one wire wide on the track. Track 4m of every group of four is reserved on both
# layers, and every supply shape on M6 and M7 lies on a track 4m+2, one wire wide across it. A
# shape there is 96 nm from the reserved wire, beyond the kit's end-of-line reach of 40 nm, so
# a chip wire can run along a reserved track and end anywhere on it. On a neighbouring track
# (32 nm) it would be inside that reach.
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]

# Track coordinates of a layer across its preferred direction.
proc layer_tracks {layer} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}
}

# Index of the track 4m+2 nearest a coordinate.
proc feed_track {tracks coordinate} {
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set index [expr {4 * round((double($coordinate - $first) / $pitch - 2) / 4.0) + 2}]
  if {$index < 2} {
    set index 2
  }
  while {$index >= [llength $tracks]} {
    incr index -4
  }
  return $index
}

# Length of a wire one wide that meets the layer's minimum area, rounded up to whole nm pairs.
# Some databases give the area in square microns, others in database units squared.
proc least_length {layer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nm [expr {$dbu / 1000}]
  set area [$layer getArea]
  if {$area < 1} {
    set area [expr {$area * $dbu * $dbu}]
  }
  expr {2 * $nm * int(ceil($area / double([$layer getWidth]) / (2 * $nm)))}
}

# A wire one wide along a vertical layer from y_lo to y_hi, stretched about its middle to the
# minimum area.
proc vertical_piece {swire layer x y_lo y_hi} {
  set half_width [expr {[$layer getWidth] / 2}]
  set short [expr {[least_length $layer] - ($y_hi - $y_lo)}]
  if {$short > 0} {
    set y_lo [expr {$y_lo - ($short + 1) / 2}]
    set y_hi [expr {$y_hi + ($short + 1) / 2}]
  }
  odb::dbSBox_create $swire $layer [expr {$x - $half_width}] $y_lo [expr {$x + $half_width}] $y_hi STRIPE
}

set m5_tracks [layer_tracks $m5]
set m6_tracks [layer_tracks $m6]
set m7_tracks [layer_tracks $m7]
set m5_first [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_first}]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set cut_reach [expr {round(0.027 * $dbu)}]   ;# metal past the centre of a V4 to V7 cut

# CORE STACKS
# The grid tool stacks vias from each M2 rail to M9 at its M9 straps, with a square 54 nm M6
# patch on the rail's y, which lies off the M6 tracks. We move each stack's V5 and V6 to the M6
# track 4m+2 nearest the rail (at most 128 nm away), with an M6 patch one wire wide on that
# track. The M5 piece runs from the rail's V4 up or down to V5 and the M7 piece from V6 back to
# the rail's V7, both along their preferred direction. Stacks of one net in a column are 540 nm
# apart, so neighbouring jogs stay well clear.
set m6_patch_half [expr {[least_length $m6] / 2}]
set stacks [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getTechVia] eq $via56} {
        dict set stacks [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]] $swire
      }
    }
  }
}

set moved_shapes 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set old_shapes {}
    foreach sbox [$swire getWires] {
      set at [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      if {![dict exists $stacks $at]} continue
      if {[$sbox isVia]} {
        if {[$sbox getTechVia] in [list $via56 $via67]} {
          lappend old_shapes $sbox
        }
      } elseif {[$sbox getTechLayer] in [list $m5 $m6 $m7]} {
        lappend old_shapes $sbox
      }
    }
    foreach sbox $old_shapes {
      odb::dbSBox_destroy $sbox
    }
    incr moved_shapes [llength $old_shapes]
  }
}

set longest_jog 0
dict for {at swire} $stacks {
  lassign $at x rail_y
  set track_y [lindex $m6_tracks [feed_track $m6_tracks $rail_y]]
  set longest_jog [expr {max($longest_jog, abs($track_y - $rail_y))}]
  set y_lo [expr {min($rail_y, $track_y) - $cut_reach}]
  set y_hi [expr {max($rail_y, $track_y) + $cut_reach}]
  vertical_piece $swire $m5 $x $y_lo $y_hi
  odb::dbSBox_create $swire $via56 $x $track_y STRIPE
  odb::dbSBox_create $swire $m6 [expr {$x - $m6_patch_half}] [expr {$track_y - [$m6 getWidth] / 2}] \
    [expr {$x + $m6_patch_half}] [expr {$track_y + [$m6 getWidth] / 2}] STRIPE
  odb::dbSBox_create $swire $via67 $x $track_y STRIPE
  vertical_piece $swire $m7 $x $y_lo $y_hi
}
puts "reserved tracks: [dict size $stacks] rail stacks moved to M6 tracks 4m+2 ($moved_shapes shapes redrawn,\
 jogs up to [expr {$longest_jog / double($dbu)}] um)"

# BLOCKAGES
set reserved_index [dict create]
foreach layer [list $m6 $m7] {
  set tracks [layer_tracks $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set half_width [expr {[$layer getWidth] / 2}]
  set reserved 0
  for {set index 0} {$index + 3 < [llength $tracks]} {incr index 4} {
    set track [lindex $tracks $index]
    if {$horizontal} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half_width}] [$die xMax] [expr {$track + $half_width}]
    } else {
      odb::dbObstruction_create $block $layer [expr {$track - $half_width}] [$die yMin] [expr {$track + $half_width}] [$die yMax]
    }
    dict set reserved_index [$layer getName] $index 1
    incr reserved
  }
  puts "reserved tracks: [$layer getName] $reserved of [llength $tracks]"
}

# MACRO FEEDS
# Six stacks from each macro stripe up to its M8 strap, on M7 tracks 4m+2 in the middle of the
# stripe, so that an M6 or M5 route across the macro meets them once. V5 and V6 sit on the M6
# track 4m+2 nearest the stripe, reached by an M5 jog where that track lies off the stripe, and
# one M6 piece on that track joins the row. V4 and V5 take the M5 track nearest each column. V7
# stays on the M6 track where the M8 strap covers it, and otherwise an M7 piece along the
# column takes it back over the strap.
set feed_count 6                         ;# stacks on each stripe
set stripe_reach [expr {round(0.036 * $dbu)}]   ;# V4 centre from the stripe centre
set v7_margin [expr {round(0.020 * $dbu)}]      ;# M8 past a V7 centre across the strap
set pad [expr {round(0.040 * $dbu)}]    ;# M6 and M7 beyond the cut centres
set via45 [$tech findVia VIA45]
set via78 [$tech findVia VIA78]

set feeds 0
set jogs 0
set m7_jogs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach net_name {VDD VSS} {
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    set m8_straps [supply_boxes $net_name M8]
    foreach stripe [macro_stripes $inst $net_name] {
      lassign $stripe x1 y1 x2 y2
      set centre [expr {($y1 + $y2) / 2}]
      set middle [expr {($x1 + $x2) / 2}]

      set m6_y [lindex $m6_tracks [feed_track $m6_tracks $centre]]
      set v4_y [expr {abs($m6_y - $centre) <= $stripe_reach ? $m6_y : $centre}]
      if {$v4_y != $m6_y} {
        incr jogs
      }

      set strap ""
      foreach box $m8_straps {
        lassign $box sx1 sy1 sx2 sy2
        if {$sx1 <= $x1 && $sx2 >= $x2 && $sy1 <= $centre && $sy2 >= $centre} {
          set strap $box
          break
        }
      }
      if {$strap eq ""} {
        error "macro feeds: no $net_name M8 strap over the stripe at [expr {$centre / double($dbu)}] um of [$inst getName]"
      }
      set v7_y [expr {min(max($m6_y, [lindex $strap 1] + $v7_margin), [lindex $strap 3] - $v7_margin)}]
      if {$v7_y != $m6_y} {
        incr m7_jogs
      }

      set first_column [feed_track $m7_tracks [expr {$middle - ($feed_count - 1) * 2 * $m7_pitch}]]
      set m6_xs {}
      for {set column 0} {$column < $feed_count} {incr column} {
        set x [lindex $m7_tracks [expr {$first_column + 4 * $column}]]
        if {$x - $pad < $x1 || $x + $pad > $x2} {
          error "macro feeds: column at [expr {$x / double($dbu)}] um lies off the stripe of [$inst getName]"
        }
        set m5_x [expr {$m5_first + round(double($x - $m5_first) / $m5_pitch) * $m5_pitch}]
        lappend m6_xs $x $m5_x
        odb::dbSBox_create $swire $via45 $m5_x $v4_y STRIPE
        odb::dbSBox_create $swire $m5 [expr {$m5_x - [$m5 getWidth] / 2}] [expr {min($v4_y, $m6_y) - 2 * [$m5 getWidth]}] \
          [expr {$m5_x + [$m5 getWidth] / 2}] [expr {max($v4_y, $m6_y) + 2 * [$m5 getWidth]}] STRIPE
        odb::dbSBox_create $swire $via56 $m5_x $m6_y STRIPE
        odb::dbSBox_create $swire $via67 $x $m6_y STRIPE
        vertical_piece $swire $m7 $x [expr {min($m6_y, $v7_y) - $pad}] [expr {max($m6_y, $v7_y) + $pad}]
        odb::dbSBox_create $swire $via78 $x $v7_y STRIPE
        incr feeds
      }
      odb::dbSBox_create $swire $m6 [expr {[tcl::mathfunc::min {*}$m6_xs] - $pad}] [expr {$m6_y - [$m6 getWidth] / 2}] \
        [expr {[tcl::mathfunc::max {*}$m6_xs] + $pad}] [expr {$m6_y + [$m6 getWidth] / 2}] STRIPE
    }
  }
}
puts "reserved tracks: $feeds macro feeds ($jogs stripes with an M5 jog, $m7_jogs with an M7 jog)"

# CHECK
# Supply shapes and port pins on M6 and M7 that are off the track grid, or that come within the
# spacing table or the end-of-line reach of a reserved wire. The reach is the widest of the
# layer's end-of-line window and keep-out beside the wire; a shape exactly at it counts as inside.
proc supply_shapes {layer_name} {
  set shapes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          lappend shapes [list pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          foreach shape [$sbox getViaBoxes] {
            if {[[$shape getTechLayer] getName] eq $layer_name} {
              lappend shapes [list supply $net_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
          }
        } elseif {[[$sbox getTechLayer] getName] eq $layer_name} {
          lappend shapes [list supply $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  return $shapes
}

# The database keeps no end-of-line rules, so they are read from the technology LEF.
proc end_of_line_reach {layer_name} {
  set lef [open $::env(TECH_LEF)]
  set text [read $lef]
  close $lef
  if {![regexp "\nLAYER $layer_name\\s(.*?)\nEND $layer_name\\s" $text -> body]
      || ![regexp {ENDOFLINE\s+[\d.]+\s+WITHIN\s+([\d.]+)} $body -> within]} {
    error "reserved tracks: no end-of-line rule for $layer_name in $::env(TECH_LEF)"
  }
  set reach $within
  if {[regexp {EOLKEEPOUT\s+[\d.]+\s+EXTENSION\s+[\d.]+\s+([\d.]+)} $body -> side]} {
    set reach [expr {max($reach, $side)}]
  }
  expr {round($reach * [[ord::get_db_block] getDbUnitsPerMicron])}
}

set faults {}
foreach layer [list $m6 $m7] {
  set layer_name [$layer getName]
  set tracks [layer_tracks $layer]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set half_width [expr {[$layer getWidth] / 2}]
  set reach [end_of_line_reach $layer_name]
  set off_grid 0
  set near 0
  foreach shape [supply_shapes $layer_name] {
    lassign $shape kind owner x1 y1 x2 y2
    lassign [expr {$horizontal ? [list $y1 $y2 $x1 $x2] : [list $x1 $x2 $y1 $y2]}] across_lo across_hi along_lo along_hi
    set centre [expr {($across_lo + $across_hi) / 2.0}]
    if {$kind eq "supply" && ($across_hi - $across_lo != [$layer getWidth]
        || $centre != $first + round(($centre - $first) / $pitch) * $pitch)} {
      incr off_grid
      lappend faults "$layer_name $owner shape ($x1 $y1 $x2 $y2) off the track grid"
    }
    set shape_width [expr {max(min($across_hi - $across_lo, $along_hi - $along_lo), [$layer getWidth])}]
    set keep [expr {max($reach + 1, [$layer findV55Spacing $shape_width [expr {$along_hi - $along_lo}]])}]
    set lo [expr {int(ceil(($across_lo - $half_width - $keep + 1 - $first) / double($pitch)))}]
    set hi [expr {int(floor(($across_hi + $half_width + $keep - 1 - $first) / double($pitch)))}]
    for {set index $lo} {$index <= $hi} {incr index} {
      if {[dict exists $reserved_index $layer_name $index]} {
        incr near
        lappend faults "$layer_name $kind $owner ($x1 $y1 $x2 $y2) beside reserved track $index"
      }
    }
  }
  puts "reserved tracks: $layer_name $near supply shapes or pins beside a reserved track, $off_grid off the track grid"
}
if {[llength $faults]} {
  puts [join [lrange $faults 0 19] "\n"]
  error "reserved tracks: [llength $faults] supply shapes or pins off the grid or beside a reserved track"
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
