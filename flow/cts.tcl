source [file join [file dirname [info script]] read_corners.tcl]
read_db $env(PLACE_DIR)/$env(DESIGN).odb
source [file join [file dirname [info script]] setup.tcl]
read_sdc $env(SDC_FUNC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# Every clock net above the leaves is held to M6 and M7, so the tree is sized for their values.
set_wire_rc -clock -layers {M6 M7}

# MACRO CLOCK PINS
# The tree builder would give the register files a tree of their own, clocked well before the
# flops. Their pins come off the clock now and join the nearest leaf cluster once the tree stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq "core_clk"} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $macro_clock_pins] macro clock pins set aside"

# CLOCK GATES BESIDE THEIR REGISTERS
# Placement leaves most gates by their enable logic, 20 to 50 um from their registers, where a
# few dozen of them share a small patch. The nets from their leaf buffers and to the buffers
# after them then crowd M6 and M7 there, and the router dives under supply pads on M5. Each gate
# moves to the middle of its registers before the tree is built, and the enables have ample
# slack for the longer wire.
set moved_gates 0
set gate_distance 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr loads
  }
  if {$loads == 0} continue
  set box [$inst getBBox]
  set x [expr {int($sum_x / $loads - [$box getDX] / 2.0)}]
  set y [expr {int($sum_y / $loads - [$box getDY] / 2.0)}]
  lassign [$inst getLocation] old_x old_y
  set gate_distance [expr {$gate_distance + abs($x - $old_x) + abs($y - $old_y)}]
  $inst setLocation $x $y
  incr moved_gates
}
detailed_placement
puts [format "clock tree: %d clock gates moved to their registers, %.1f um on average" $moved_gates \
  [expr {$moved_gates ? $gate_distance / $moved_gates / $dbu : 0.0}]]

# SCAN ENABLE AND RESET TREES
source [file join [file dirname [info script]] fanout_trees.tcl]
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $env(CTS_DIR)/fanout_limits.txt
puts [format "fanout tree: %d slew, %d capacitance and %d fanout limits broken with scan free" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
read_sdc $env(SDC_FUNC)

# CORE CLOCK SINKS
# A clock gate counts as many times as it has registers, so the centre is that of all registers.
set clock_net [$block findNet core_clk]
set sinks {}
set sum_x 0.0
set sum_y 0.0
set sum_weight 0
set xmin 1e12
set ymin 1e12
set xmax -1e12
set ymax -1e12
foreach iterm [$clock_net getITerms] {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lappend sinks [list $iterm $x $y]
  set weight 1
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set weight [expr {[llength [[[[$iterm getInst] findITerm GCLK] getNet] getITerms]] - 1}]
  }
  set sum_x [expr {$sum_x + $weight * $x}]
  set sum_y [expr {$sum_y + $weight * $y}]
  set sum_weight [expr {$sum_weight + $weight}]
  set xmin [expr {min($xmin, $x)}]
  set ymin [expr {min($ymin, $y)}]
  set xmax [expr {max($xmax, $x)}]
  set ymax [expr {max($ymax, $y)}]
}
set centre_x [expr {$sum_x / $sum_weight}]
set centre_y [expr {$sum_y / $sum_weight}]

proc place_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set site_width 54
  set row_height 270
  $inst setLocation [expr {int($x / $site_width) * $site_width}] [expr {int($y / $row_height) * $row_height}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_clock]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# TRUNK
# From the pin at the southwest corner to the centre of the register mass: one buffer at the pin
# drives the whole run on M6 and M7, whose double width keeps its delay to a few picoseconds.
set trunk_master BUFx16f_ASAP7_75t_L
set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {[$pin_box xMin] + 1500}]
set pin_y [expr {[[$block getCoreArea] yMin] + 540}]
set sinks_net [odb::dbNet_create $block core_clk_sinks]
foreach entry $sinks {
  set iterm [lindex $entry 0]
  $iterm disconnect
  $iterm connect $sinks_net
}
set net [place_buffer clock_trunk_0 $trunk_master $pin_x $pin_y $clock_net]
set centre_net [place_buffer clock_htree_0 $trunk_master $centre_x $centre_y $net]
set gate_centre_net [place_buffer clock_htree_0_gates BUFx24_ASAP7_75t_L $centre_x [expr {$centre_y + 270}] $net]

# H-TREE
# The centre drives four branch buffers at the corners of an H a half of the register spread
# wide and high. Each branch drives a register tap at each corner of an H half as large, for the
# ungated registers of its region. The clock gates of a region have a tap of their own beside
# it, so no leaf net serves both a gate and a register. Gate taps hang one level higher, on a
# second centre buffer, because a gate adds about one buffer delay ahead of its registers.
set arm_x [expr {($xmax - $xmin) / 4.0}]
set arm_y [expr {($ymax - $ymin) / 4.0}]
set taps {}
set branch 0
foreach sx {-1 1} {
  foreach sy {-1 1} {
    set branch_x [expr {$centre_x + $sx * $arm_x}]
    set branch_y [expr {$centre_y + $sy * $arm_y}]
    set branch_net [place_buffer clock_htree_1_$branch BUFx12f_ASAP7_75t_L $branch_x $branch_y $centre_net]
    set leaf 0
    foreach lx {-1 1} {
      foreach ly {-1 1} {
        set tap_x [expr {$branch_x + $lx * $arm_x / 2}]
        set tap_y [expr {$branch_y + $ly * $arm_y / 2}]
        set tap "${branch}_$leaf"
        set register_net [place_buffer clock_tap_reg_$tap BUFx12f_ASAP7_75t_L $tap_x $tap_y $branch_net]
        set gate_net [place_buffer clock_tap_gate_$tap BUFx12f_ASAP7_75t_L $tap_x [expr {$tap_y + 270}] $gate_centre_net]
        lappend taps [list $tap_x $tap_y $register_net $gate_net]
        incr leaf
      }
    }
    incr branch
  }
}

proc nearest {entries x y} {
  set best ""
  set best_distance 1e12
  foreach entry $entries {
    set distance [expr {abs($x - [lindex $entry 0]) + abs($y - [lindex $entry 1])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $entry
    }
  }
  return $best
}

# Each sink goes to the nearest tap, registers to its register net and clock gates to its gate
# net.
foreach entry $sinks {
  lassign $entry iterm x y
  set tap [nearest $taps $x $y]
  set inst [$iterm getInst]
  $iterm disconnect
  $iterm connect [lindex $tap [expr {[string match ICG* [[$inst getMaster] getName]] ? 3 : 2}]]
}
odb::dbNet_destroy $sinks_net

# Taps left without a load in their region are taken out.
set tap_nets {}
set removed_taps 0
foreach tap $taps {
  foreach net [lrange $tap 2 3] {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads == 0} {
      odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
      odb::dbNet_destroy $net
      incr removed_taps
    } else {
      dict set tap_loads [$net getName] $loads
      lappend tap_nets [$net getName]
    }
  }
}
puts [format "clock tree: centre %.1f %.1f um, arms %.1f x %.1f um, %d empty taps removed, register tap loads %s" \
  [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] [expr {$arm_x / $dbu}] [expr {$arm_y / $dbu}] \
  $removed_taps [lsort -integer [dict values $tap_loads]]]

# The trunk and H-tree buffers go to legal sites and stay there, at their size.
detailed_placement
set hand_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|htree|tap)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend hand_buffers [$inst getName]
  }
}
global_connect
set_dont_touch [get_cells $hand_buffers]

# LEAF TREES
# The builder works from the tap nets down, so the trunk and H-tree stay as placed. It counts the
# registers behind a clock gate as the gate's load and sizes the gate for them, so each gate
# drives its own registers as a last cluster buffer would.
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gate_count
  }
}
puts "clock tree: [llength $tap_nets] tap nets, $gate_count clock gates"
clock_tree_synthesis -clk_nets [concat $tap_nets ring_clk] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 40 -max_slew 60 -apply_ndr none -no_inverters

# SPREAD GATES
# A gate whose registers lie far apart drives them with too slow an edge. It gets a buffer after
# it, at the middle of its registers, and so sits one buffer delay later than the other gates.
estimate_parasitics -placement
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set worst_slew 0.0
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst_slew [expr {max($worst_slew, $slew)}]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  if {$worst_slew > 55.0} {
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets [$net getName]] \
      -location [list [expr {$sum_x / $loads / double($dbu)}] [expr {$sum_y / $loads / double($dbu)}]] \
      -buffer_name clock_gate_buffer -net_name clock_gate_buffer
    incr gate_buffers
  }
}
puts "clock tree: $gate_buffers spread gates buffered"

# MACROS ON THE REGISTER TREE
# A register file clock pin loads as much as 50 flops, so each macro gets a buffer of its own
# beside its pins, fed from the net that feeds the nearest ungated cluster buffer. It then sits
# at the depth of the registers around it.
set cluster_buffers {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG)} $master]} continue
    set output [$inst findITerm Y]
    set registers 0
    foreach load [[$output getNet] getITerms] {
      if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend cluster_buffers [list $net {*}[$inst getLocation]]
    } else {
      lappend pending [$output getNet]
    }
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm $macro_clock_pins {
    if {[$iterm getInst] eq $inst} {
      lappend pins $iterm
    }
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach driver $cluster_buffers {
    lassign $driver net driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  # The buffer stands in the channel that the pins face: east of a mirrored (MY) macro's pins, west of an R0 one's.
  set side [expr {[$inst getOrient] eq "MY" ? 2000 : -2000}]
  set macro_net [place_buffer clock_macro_$macro_count BUFx12f_ASAP7_75t_L [expr {$x + $side}] $y $best]
  foreach iterm $pins {
    $iterm connect $macro_net
  }
  puts [format "clock tree: %s clocked by clock_macro_%d from %s, %.1f um away" [$inst getName] \
    $macro_count [$best getName] [expr {$best_distance / double($dbu)}]]
  incr macro_count
}
detailed_placement

# BALANCE
# The builder balances each tap's tree on its own, and the trees of busy taps are a level deeper.
# A tap whose registers come early gets delay buffers ahead of it, one at a time, until the mean
# arrival at its registers is within half a buffer delay of the latest tap's.
proc clock_sinks {driver} {
  set found {}
  set pending [list $driver]
  while {[llength $pending]} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^(SDF|DFF|fakeregfile)} [get_property $cell ref_name]]} {
        lappend found $load
      } else {
        lappend pending {*}[get_pins -of_objects $cell -filter "direction==output"]
      }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

unset_dont_touch [get_cells $hand_buffers]
estimate_parasitics -placement
set tap_sinks [dict create]
set chain_head [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clock_tap_} [$inst getName]]} {
    dict set tap_sinks [$inst getName] [clock_sinks [get_pins [$inst getName]/Y]]
    dict set chain_head [$inst getName] [$inst getName]
  }
}
set means [dict map {tap pins} $tap_sinks {mean_arrival $pins}]
set target [tcl::mathfunc::max {*}[dict values $means]]
set pad_delay 28.0
set pads {}
dict for {tap pins} $tap_sinks {
  while {$target - [mean_arrival $pins] > $pad_delay / 2 && [llength $pads] < 200} {
    set head [dict get $chain_head $tap]
    lassign [[$block findInst $head] getLocation] x y
    set pad [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $head/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_pad -net_name clock_pad]
    set pad_name [get_full_name $pad]
    dict set chain_head $tap $pad_name
    lappend pads $pad_name
    estimate_parasitics -placement
  }
}
set means [dict map {tap pins} $tap_sinks {mean_arrival $pins}]
puts [format "clock tree: %d delay buffers ahead of the taps, tap means %.0f to %.0f ps" [llength $pads] \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
set_dont_touch [get_cells [concat $hand_buffers $pads]]
detailed_placement

# TRUNK RULE
source [file join [file dirname [info script]] clock_trunk.tcl]

# REPAIR BEHIND THE TREE
# Port budgets follow the tree, so the constraints are read again with it built.
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
estimate_parasitics -placement
report_clock_latency
report_clock_skew
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
foreach corner $corners {
  puts "CORNER $corner"
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
  report_clock_skew -hold -scenes $corner
}
set summary [open $env(CTS_DIR)/summary.txt w]
puts $summary [format "wns %.1f tns %.1f hold %.1f" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
close $summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $env(CTS_DIR)/setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 > $env(CTS_DIR)/hold.txt

write_db $env(CTS_DIR)/$env(DESIGN).odb
write_def $env(CTS_DIR)/$env(DESIGN).def
