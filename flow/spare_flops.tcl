# SPARE GROUP SITES
# A configuration that gives SPARE_PITCH (um) gets a group of spare cells at the middle of each
# tile of a grid of about that pitch over the core. A site whose group would reach a macro or its
# halo is left out. Release 1.0 gives no pitch and has no spare cells.
set spare_groups {}
if {![info exists env(SPARE_PITCH)] || $env(SPARE_PITCH) eq ""} {
  return
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_site 54
set spare_row 270
set spare_columns [expr {max(1, round(([$core xMax] - [$core xMin]) / double($dbu) / $env(SPARE_PITCH)))}]
set spare_rows [expr {max(1, round(([$core yMax] - [$core yMin]) / double($dbu) / $env(SPARE_PITCH)))}]
set spare_pitch_x [expr {([$core xMax] - [$core xMin]) / double($spare_columns)}]
set spare_pitch_y [expr {([$core yMax] - [$core yMin]) / double($spare_rows)}]
set spare_clearance [expr {round(5.0 * $dbu)}]   ;# halo and the group's own extent

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $spare_clearance}] [expr {[$box yMin] - $spare_clearance}] \
      [expr {[$box xMax] + $spare_clearance}] [expr {[$box yMax] + $spare_clearance}]]
  }
}

for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    set x [expr {int([$core xMin] + ($column + 0.5) * $spare_pitch_x) / $spare_site * $spare_site}]
    set y [expr {int([$core yMin] + ($row + 0.5) * $spare_pitch_y) / $spare_row * $spare_row}]
    set clear 1
    foreach box $macro_boxes {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend spare_groups [list spare_${column}_$row $x $y]
    }
  }
}

# SPARE FLOPS
# Each group has a tie cell and a scan flop, put in before the chains are stitched so that the
# stitch puts the flop on the chain of its strip. The flop takes the core clock like every
# ungated register and is left free, since the tree builder stops at a dont_touch flop.
set spare_flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set spare_tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set spare_clock_net [[$block findBTerm core_clk] getNet]
set spare_enable_net [[$block findBTerm scan_en] getNet]
set spare_ties {}
foreach group $spare_groups {
  lassign $group name x y
  set tie [odb::dbInst_create $block $spare_tie_master ${name}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set low_net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $low_net
  lappend spare_ties ${name}_tie

  set flop [odb::dbInst_create $block $spare_flop_master ${name}_flop]
  $flop setLocation [expr {$x + [$spare_tie_master getWidth]}] $y
  $flop setPlacementStatus PLACED
  [$flop findITerm D] connect $low_net
  [$flop findITerm CLK] connect $spare_clock_net
  [$flop findITerm SE] connect $spare_enable_net
}
global_connect
set_dont_touch [get_cells $spare_ties]
puts [format "spare cells: %d groups on a grid of %d x %d tiles of %.2f x %.2f um, %d flops" \
  [llength $spare_groups] $spare_columns $spare_rows [expr {$spare_pitch_x / $dbu}] \
  [expr {$spare_pitch_y / $dbu}] [llength $spare_groups]]
