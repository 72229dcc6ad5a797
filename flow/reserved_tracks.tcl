# RESERVED TRACKS
# One track in four of M6 and M7 stays free across the die for the chip's routing, as routing
# blockages one wire wide on the track. In each group of four neighbouring tracks we reserve the
# first one that no rail stack comes within a spacing of: rails and straps repeat at pitches that
# are not multiples of the track pitch, so a fixed phase would meet them, while every group holds
# a clear track. The macros are fed afterwards by stacks that keep to the other tracks.

# Supply shapes and port pins on one layer: {x1 y1 x2 y2} for wires, pins and the layer's part
# of vias.
proc supply_shapes {layer_name} {
  set shapes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
              lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
          }
        } elseif {[[$sbox getTechLayer] getName] eq $layer_name} {
          lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  return $shapes
}

# Tracks of a layer that supply shapes come within a spacing of, with the spans along them. A
# shape exactly one spacing away leaves the track free.
proc crossed_tracks {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set crossing [dict create]
  foreach shape [supply_shapes $layer_name] {
    lassign $shape x1 y1 x2 y2
    if {$horizontal} {
      lassign [list $y1 $y2 $x1 $x2] across_lo across_hi along_lo along_hi
    } else {
      lassign [list $x1 $x2 $y1 $y2] across_lo across_hi along_lo along_hi
    }
    # A shape wider than a wire needs the spacing table's wider spacing beside it.
    set shape_width [expr {max(min($across_hi - $across_lo, $along_hi - $along_lo), [$layer getWidth])}]
    set keep [expr {[$layer getWidth] / 2 + [$layer findV55Spacing $shape_width [expr {$along_hi - $along_lo}]]}]
    set lo [expr {int(ceil(($across_lo - $keep + 1 - $first) / double($pitch)))}]
    set hi [expr {int(floor(($across_hi + $keep - 1 - $first) / double($pitch)))}]
    for {set index $lo} {$index <= $hi} {incr index} {
      dict lappend crossing $index [list [expr {$along_lo - [$layer getSpacing]}] [expr {$along_hi + [$layer getSpacing]}]]
    }
  }
  return $crossing
}

# CORE STACK PADS
# The grid tool leaves a square M6 patch 54 nm wide on every rail stack, and the spacing table
# asks 72 nm beside it. We redraw it one wire wide along the track, long enough for the minimum
# area, so that a reserved track keeps the plain spacing from it.
set m6 [[ord::get_db_tech] findLayer M6]
set pad_width [$m6 getWidth]
set pad_half_length [expr {int(ceil([$m6 getArea] / double($pad_width) / 2.0))}]
set patches {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m6 && [$sbox getDX] == [$sbox getDY] && [$sbox getDY] > $pad_width} {
        lappend patches [list $swire $sbox]
      }
    }
  }
}
foreach patch $patches {
  lassign $patch swire sbox
  set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
  set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
  odb::dbSBox_create $swire $m6 [expr {$x - $pad_half_length}] [expr {$y - $pad_width / 2}] \
    [expr {$x + $pad_half_length}] [expr {$y + $pad_width / 2}] STRIPE
  odb::dbSBox_destroy $sbox
}
puts "reserved tracks: [llength $patches] M6 stack patches redrawn one wire wide"

set reserved_index [dict create]
foreach layer_name {M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set half_width [expr {[$layer getWidth] / 2}]
  set crossing [crossed_tracks $layer_name]

  set along_start [expr {$horizontal ? [$die xMin] : [$die yMin]}]
  set along_end [expr {$horizontal ? [$die xMax] : [$die yMax]}]
  set reserved 0
  set breaks 0
  for {set group 0} {4 * $group + 3 < [llength $tracks]} {incr group} {
    set chosen -1
    set fewest -1
    for {set index [expr {4 * $group}]} {$index < 4 * $group + 4} {incr index} {
      set count [expr {[dict exists $crossing $index] ? [llength [dict get $crossing $index]] : 0}]
      if {$fewest < 0 || $count < $fewest} {
        set fewest $count
        set chosen $index
      }
    }
    set track [lindex $tracks $chosen]
    dict set reserved_index $layer_name $chosen 1
    set pieces {}
    set spans [lsort -integer -index 0 [expr {[dict exists $crossing $chosen] ? [dict get $crossing $chosen] : {}}]]
    set start $along_start
    foreach span $spans {
      lassign $span span_lo span_hi
      if {$span_lo > $start} {
        lappend pieces [list $start $span_lo]
      }
      set start [expr {max($start, $span_hi)}]
      incr breaks
    }
    lappend pieces [list $start $along_end]
    foreach piece $pieces {
      lassign $piece from to
      if {$to <= $from} continue
      if {$horizontal} {
        odb::dbObstruction_create $block $layer $from [expr {$track - $half_width}] $to [expr {$track + $half_width}]
      } else {
        odb::dbObstruction_create $block $layer [expr {$track - $half_width}] $from [expr {$track + $half_width}] $to
      }
    }
    incr reserved
  }
  puts "reserved tracks: $layer_name $reserved of [llength $tracks], $breaks breaks at supply shapes"
}

# MACRO FEEDS
# Six stacks from each macro stripe up to its M8 strap, side by side in the middle of the stripe,
# so that an M6 or M5 route across the macro meets them once. V6 and V7 sit on free M7 tracks two
# apart, and V5 and V6 on the free M6 track nearest the stripe, reached by an M5 jog where that
# track lies off the stripe. V4 and V5 take the M5 track nearest each column, and one M6 piece
# joins the row. Every piece is one wire wide, on its track and long enough for the minimum area,
# so a wire on a reserved track beside it keeps the plain spacing.
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m5_tracks [[$block findTrackGrid $m5] getGridX]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m5_first [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_first}]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set m6_first [lindex $m6_tracks 0]
set m6_pitch [expr {[lindex $m6_tracks 1] - $m6_first}]
set feed_count 6                         ;# stacks on each stripe
set stripe_reach [expr {round(0.036 * $dbu)}]   ;# V4 centre from the stripe centre
set jog_reach [expr {round(0.100 * $dbu)}]
set pad [expr {round(0.040 * $dbu)}]    ;# M6 and M7 beyond the cut centres
set via45 [$tech findVia VIA45]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]

set feeds 0
set jogs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach net_name {VDD VSS} {
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach stripe [macro_stripes $inst $net_name] {
      lassign $stripe x1 y1 x2 y2
      set centre [expr {($y1 + $y2) / 2}]

      set m6_y ""
      set nearest [expr {round(double($centre - $m6_first) / $m6_pitch)}]
      foreach step {0 1 -1 2 -2} {
        set index [expr {$nearest + $step}]
        set y [expr {$m6_first + $index * $m6_pitch}]
        if {[dict exists $reserved_index M6 $index] || abs($y - $centre) > $jog_reach} continue
        if {$m6_y eq "" || abs($y - $centre) < abs($m6_y - $centre)} {
          set m6_y $y
        }
      }
      if {$m6_y eq ""} {
        error "macro feeds: no free M6 track near the stripe at [expr {$centre / double($dbu)}] um of [$inst getName]"
      }
      set v4_y [expr {abs($m6_y - $centre) <= $stripe_reach ? $m6_y : $centre}]
      if {$v4_y != $m6_y} {
        incr jogs
      }

      # Free M7 tracks at least two apart, and the run of them nearest the stripe's middle.
      set middle [expr {($x1 + $x2) / 2}]
      set middle_track [expr {round(double($middle - [lindex $m7_tracks 0]) / $m7_pitch)}]
      set free {}
      for {set index [expr {$middle_track - 4 * $feed_count}]} {$index <= $middle_track + 4 * $feed_count} {incr index} {
        if {[dict exists $reserved_index M7 $index] || ([llength $free] > 0 && $index - [lindex $free end] < 2)} continue
        lappend free $index
      }
      set best 0
      for {set first 0} {$first + $feed_count <= [llength $free]} {incr first} {
        set run_middle [expr {([lindex $free $first] + [lindex $free [expr {$first + $feed_count - 1}]]) / 2.0}]
        set best_middle [expr {([lindex $free $best] + [lindex $free [expr {$best + $feed_count - 1}]]) / 2.0}]
        if {abs($run_middle - $middle_track) < abs($best_middle - $middle_track)} {
          set best $first
        }
      }
      set columns [lrange $free $best [expr {$best + $feed_count - 1}]]

      set m6_xs {}
      foreach column $columns {
        set x [lindex $m7_tracks $column]
        set m5_x [expr {$m5_first + round(double($x - $m5_first) / $m5_pitch) * $m5_pitch}]
        lappend m6_xs $x $m5_x
        odb::dbSBox_create $swire $via45 $m5_x $v4_y STRIPE
        odb::dbSBox_create $swire $m5 [expr {$m5_x - [$m5 getWidth] / 2}] [expr {min($v4_y, $m6_y) - 2 * [$m5 getWidth]}] \
          [expr {$m5_x + [$m5 getWidth] / 2}] [expr {max($v4_y, $m6_y) + 2 * [$m5 getWidth]}] STRIPE
        odb::dbSBox_create $swire $via56 $m5_x $m6_y STRIPE
        odb::dbSBox_create $swire $via67 $x $m6_y STRIPE
        odb::dbSBox_create $swire $m7 [expr {$x - [$m7 getWidth] / 2}] [expr {$m6_y - $pad}] \
          [expr {$x + [$m7 getWidth] / 2}] [expr {$m6_y + $pad}] STRIPE
        odb::dbSBox_create $swire $via78 $x $m6_y STRIPE
        incr feeds
      }
      odb::dbSBox_create $swire $m6 [expr {[tcl::mathfunc::min {*}$m6_xs] - $pad}] [expr {$m6_y - [$m6 getWidth] / 2}] \
        [expr {[tcl::mathfunc::max {*}$m6_xs] + $pad}] [expr {$m6_y + [$m6 getWidth] / 2}] STRIPE
    }
  }
}

# No supply shape may come within a spacing of a reserved track.
set blocked 0
foreach layer_name {M6 M7} {
  dict for {index spans} [crossed_tracks $layer_name] {
    if {[dict exists $reserved_index $layer_name $index]} {
      incr blocked [llength $spans]
    }
  }
}
puts "reserved tracks: $feeds macro feeds ($jogs stripes with an M5 jog), $blocked supply shapes at reserved tracks"
if {$blocked > 0} {
  error "reserved tracks: $blocked supply shapes come within a spacing of a reserved track"
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
