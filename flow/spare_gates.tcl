# SPARE GATES
# Placed once global placement has ended, in a line beside the group's flop, with every input
# on the group's tie cell and every output open. Legalization puts them into the rows among the
# logic, padding included, and they then stay where they are (FIRM) and keep their size
# (dont_touch), so that no later repair or placement removes or moves them.
if {![llength $spare_groups]} {
  return
}
set spare_gate_masters {
  nand_0 NAND2x1_ASAP7_75t_R
  nand_1 NAND2x1_ASAP7_75t_R
  nor_0 NOR2x1_ASAP7_75t_R
  inv_0 INVx1_ASAP7_75t_R
  inv_1 INVx1_ASAP7_75t_R
  andor_0 AO22x1_ASAP7_75t_R
  xor_0 XOR2x2_ASAP7_75t_R
}
set spare_gates {}
foreach group $spare_groups {
  lassign $group name x y
  set low_net [$block findNet ${name}_low]
  set gate_x $x
  set gate_y [expr {$y + $spare_row}]
  foreach {kind master_name} $spare_gate_masters {
    set master [[ord::get_db] findMaster $master_name]
    set gate [odb::dbInst_create $block $master ${name}_$kind]
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low_net
      }
    }
    set gate_x [expr {$gate_x + [$master getWidth] + $spare_site}]
    lappend spare_gates ${name}_$kind
  }
}
global_connect
detailed_placement

set spare_moved 0.0
foreach group $spare_groups {
  lassign $group name x y
  foreach cell [concat [list ${name}_tie] [lmap {kind master_name} $spare_gate_masters {string cat ${name}_ $kind}]] {
    set inst [$block findInst $cell]
    lassign [$inst getLocation] placed_x placed_y
    set spare_moved [expr {$spare_moved + abs($placed_x - $x) + abs($placed_y - $y)}]
    $inst setPlacementStatus FIRM
  }
}
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets [lmap group $spare_groups {string cat [lindex $group 0] _low}]]
puts [format "spare cells: %d gates, %d tie cells, %.1f um from their group site on average" \
  [llength $spare_gates] [llength $spare_groups] \
  [expr {$spare_moved / ([llength $spare_gates] + [llength $spare_groups]) / $dbu}]]
