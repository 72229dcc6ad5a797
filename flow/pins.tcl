# PINS
# Data enters on the west edge (lane 0 in the north half) and leaves on the east edge, the ring
# runs on the south edge and test on the north edge. The core clock and reset enter at the
# southwest corner.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $pattern"
  }
  lsort -dictionary $names
}

set lane0 {}
set lane1 {}
foreach name [ports_matching {rx_data\[*\]}] {
  regexp {\[(\d+)\]} $name -> bit
  if {$bit < 128} {
    lappend lane0 $name
  } else {
    lappend lane1 $name
  }
}
set half [expr {$die_height / 2}]
set_io_pin_constraint -pin_names $lane0 -region left:[format %.2f $half]-[format %.2f $die_height]
set_io_pin_constraint -pin_names [concat $lane1 [ports_matching rx_valid] [ports_matching rx_sof] \
  [ports_matching rx_somf]] -region left:0-[format %.2f $half]
set_io_pin_constraint -pin_names [ports_matching tx_*] -region right:*
set_io_pin_constraint -pin_names [ports_matching ring_*] -region bottom:8-[format %.2f $die_width]
set_io_pin_constraint -pin_names [ports_matching scan_*] -region top:*

set corner_x [expr {$margin + 1.0}]
# The clock pin sits on M7 so that its net leaves on a clock layer. On M5 the router ran
# 1.5 um along the edge on M4 and up on M3 to the first trunk buffer. It takes the M7 track
# 4m+2 nearest the corner, two tracks from the reserved tracks 4m, since a pin beside a reserved
# track would stand inside the end-of-line reach of a chip wire on it.
set m7_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set m7_first [expr {[lindex $m7_grid 0] / double($dbu)}]
set m7_pitch [expr {([lindex $m7_grid 1] - [lindex $m7_grid 0]) / double($dbu)}]
set clock_x [expr {$m7_first + (4 * round(($corner_x - $m7_first) / $m7_pitch / 4.0 - 0.5) + 2) * $m7_pitch}]
place_pin -pin_name core_clk -layer M7 -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$corner_x + 1.0}] 0] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
