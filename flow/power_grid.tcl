# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# M1 and M2 rails, M8 and M9 straps, and via stacks from the rails to M9, with nothing on M3 to M7
# but the stacks. The M8 straps run along the middle of a row, clear of the stacks' M8 pads at the
# rails, and join M9 only. A strap over a rail blocked the stacks of the other net on up to four
# rails around it (PDN-0178). M9 straps repeat every 7.168 um, less than a macro is wide, so
# each macro sees both nets.
# Track 4m of each group of four M7 tracks is reserved, and the grid tool puts the stacks under
# the middle of each M9 strap, so every strap is centred on an M7 track 4m+2, two tracks from
# the reserved ones on both sides.
set m7_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set m7_origin [expr {[lindex $m7_grid 0] / double($dbu)}]
set m7_pitch [expr {([lindex $m7_grid 1] - [lindex $m7_grid 0]) / double($dbu)}]
set reserved_step [expr {4 * $m7_pitch}]
set m9_pitch [expr {28 * $reserved_step}]
set m9_first [expr {$m7_origin + 2 * $m7_pitch}]
while {$m9_first < $core_xlo + 0.5} {
  set m9_first [expr {$m9_first + $reserved_step}]
}
set m9_offset [expr {$m9_first - $core_xlo}]
set m8_pitch [expr {8 * $row_height}]

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The grid tool centres the first strap half a pitch past its offset. A strap a little off the
# middle of the row came within 35 nm of the stacks' M8 pads and 55 nm of their V8 cuts.
add_pdn_stripe -grid core -layer M8 -width 0.08 -pitch $m8_pitch -offset [expr {$row_height * 2.5 + $m8_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width 1.0 -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -fixed_vias {VIA56}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Supply stripes of a macro on its net, as {x1 y1 x2 y2} in the block.
proc macro_stripes {inst net_name} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set stripes {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getNet] getName] ne $net_name} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        switch $orient {
          R0 { lappend stripes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
          MY { lappend stripes [list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]] }
          default { error "macro stripes: [$inst getName] is $orient" }
        }
      }
    }
  }
  return [lsort -integer -index 1 $stripes]
}

# Wires of a supply net on one layer, as {x1 y1 x2 y2}.
proc supply_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

# MACROS
# The core grid's M8 straps and their V8 arrays stop a halo short of every macro. Each macro
# supply stripe gets an M8 strap of its own, fed from the M9 straps that cross the macro, and the
# stacks from the stripes up to these straps go in once the tracks are reserved. Until then the
# grid tool reports the macros as cut off (PSM-9098), and check_power_grid at the end of the
# floorplan must find both nets whole.
pdngen

set m8 [[ord::get_db_tech] findLayer M8]
set macro_halo [expr {round(1.08 * $dbu)}]   ;# the rows' keep-out around macros
set halo_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend halo_boxes [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
    [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
}

# Core M8 straps and V8 arrays out of the halos
# Only the straps are cut. The rail stacks keep their M8 pads and V8 cuts whole: a pad cut at the
# halo edge left a V7 with a bare M8 enclosure, against the minimum area, width and step.
set trimmed 0
foreach net_name {VDD VSS} {
  set m9_straps [supply_boxes $net_name M9]
  set m8_straps {}
  foreach box [supply_boxes $net_name M8] {
    if {[lindex $box 2] - [lindex $box 0] > $dbu} {
      lappend m8_straps $box
    }
  }
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x1 y1 x2 y2
      if {[$sbox isVia]} {
        set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
        if {[[$via getBottomLayer] getName] ne "M8"} continue
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {($y1 + $y2) / 2}]
        set on_strap 0
        foreach strap $m8_straps {
          if {$y > [lindex $strap 1] && $y < [lindex $strap 3] && $x > [lindex $strap 0] && $x < [lindex $strap 2]} {
            set on_strap 1
            break
          }
        }
        if {!$on_strap} continue
        foreach halo $halo_boxes {
          lassign $halo hx1 hy1 hx2 hy2
          if {$x > $hx1 && $x < $hx2 && $y > $hy1 && $y < $hy2} {
            odb::dbSBox_destroy $sbox
            incr trimmed
            break
          }
        }
      } elseif {[$sbox getTechLayer] eq $m8} {
        if {$x2 - $x1 <= $dbu} continue
        set pieces [list [list $x1 $x2]]
        foreach halo $halo_boxes {
          lassign $halo hx1 hy1 hx2 hy2
          if {$y1 >= $hy2 || $y2 <= $hy1} continue
          set kept {}
          foreach piece $pieces {
            lassign $piece from to
            if {$from < $hx1} { lappend kept [list $from [expr {min($to, $hx1)}]] }
            if {$to > $hx2} { lappend kept [list [expr {max($from, $hx2)}] $to] }
          }
          set pieces $kept
        }
        if {$pieces eq [list [list $x1 $x2]]} continue
        # A piece between two halos that spans no M9 strap of its net would float, so it goes.
        foreach piece $pieces {
          lassign $piece from to
          foreach m9 $m9_straps {
            if {[lindex $m9 0] >= $from && [lindex $m9 2] <= $to} {
              odb::dbSBox_create $swire $m8 $from $y1 $to $y2 STRIPE
              break
            }
          }
        }
        odb::dbSBox_destroy $sbox
        incr trimmed
      }
    }
  }
}

# MACRO M8 STRAPS
# A strap runs the length of its stripe, 96 nm clear of the other net and under 0.5 um wide, where
# M8 would need 0.5 um of spacing. V8 arrays join it to each M9 strap of its net on the core grid's
# 114 nm cut pitch, 24 nm inside both metals.
set via89 [[ord::get_db_tech] findVia VIA89]
set v8_pitch [expr {round(0.114 * $dbu)}]
set v8_cut [expr {round(0.040 * $dbu)}]
set v8_margin [expr {round(0.024 * $dbu)}]
set macro_straps 0
set macro_v8 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach net_name {VDD VSS} other_name {VSS VDD} {
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    set others [macro_stripes $inst $other_name]
    set m9_straps [supply_boxes $net_name M9]
    foreach stripe [macro_stripes $inst $net_name] {
      lassign $stripe x1 y1 x2 y2
      set centre [expr {($y1 + $y2) / 2}]
      set gap [expr {2 * [[$inst getMaster] getHeight]}]
      foreach other $others {
        set gap [expr {min($gap, abs(([lindex $other 1] + [lindex $other 3]) / 2 - $centre))}]
      }
      set half [expr {min(round(0.24 * $dbu), ($gap - round(0.096 * $dbu)) / 2)}]
      odb::dbSBox_create $swire $m8 $x1 [expr {$centre - $half}] $x2 [expr {$centre + $half}] STRIPE
      incr macro_straps

      set rows [expr {(2 * ($half - $v8_margin) - $v8_cut) / $v8_pitch + 1}]
      foreach m9 $m9_straps {
        lassign $m9 m9_x1 m9_y1 m9_x2 m9_y2
        set from [expr {max($x1, $m9_x1) + $v8_margin}]
        set to [expr {min($x2, $m9_x2) - $v8_margin}]
        if {$to - $from < $v8_cut || $m9_y1 > $centre || $m9_y2 < $centre} continue
        set columns [expr {($to - $from - $v8_cut) / $v8_pitch + 1}]
        set first_x [expr {($from + $to - ($columns - 1) * $v8_pitch) / 2}]
        set first_y [expr {$centre - ($rows - 1) * $v8_pitch / 2}]
        for {set row 0} {$row < $rows} {incr row} {
          set y [expr {$first_y + $row * $v8_pitch}]
          if {$y - $v8_cut / 2 < $m9_y1 + $v8_margin || $y + $v8_cut / 2 > $m9_y2 - $v8_margin} continue
          for {set column 0} {$column < $columns} {incr column} {
            odb::dbSBox_create $swire $via89 [expr {$first_x + $column * $v8_pitch}] $y STRIPE
            incr macro_v8
          }
        }
      }
    }
  }
}
puts "power grid: $trimmed core M8 shapes trimmed at macros, $macro_straps M8 straps over macro stripes, $macro_v8 V8 cuts"
