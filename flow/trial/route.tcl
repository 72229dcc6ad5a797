# TRIAL TOP
if {[info exists env(LAYOUT_HOOKS)]} {
  source $env(LAYOUT_HOOKS)
}
read_lef $env(TECH_LEF)
read_lef $env(TRIAL_LEF)
read_def $env(TRIAL_DEF)
set block [ord::get_db_block]
set out $env(TRIAL_DIR)
set_thread_count $env(THREADS)

# TRACKS
# M6 and M7 come with the top, on the block's grid. The router wants a grid on every layer.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$block findTrackGrid $layer] eq "NULL"} {
    set layer_pitch [expr {[$layer getPitch] / 1000.0}]
    make_tracks [$layer getName] -x_offset [expr {$layer_pitch / 2}] -x_pitch $layer_pitch \
      -y_offset [expr {$layer_pitch / 2}] -y_pitch $layer_pitch
  }
}

# ROUTING LAYERS
# Each net keeps to the layer of its track, and a turn to M6 and M7. The check that follows the
# route holds every wire to its track, since the router may still leave it to reach a pin.
set_routing_layers -signal M6-M7
foreach net [$block getNets] {
  switch -glob [$net getName] {
    m6_* { hold_net_to_layers [$net getName] M6-M6 }
    m7_* { hold_net_to_layers [$net getName] M7-M7 }
    default { hold_net_to_layers [$net getName] M6-M7 }
  }
}

# ROUTE
# The guides hold each wire to its own track. A layout that cannot close grinds for hours, so
# the route stops after a limit with its violations left for the judge.
read_guides $env(TRIAL_GUIDES)
proc route_trial {out} {
  detailed_route -output_drc $out/route_drc.rpt -no_timing -verbose 1 -droute_time_limit $::env(TRIAL_ROUTE_SECONDS)
}
route_trial $out

# ENDS BESIDE THE BLOCK
# A chip's router ends a wire wherever the abstract lets it, but the trial's pins are fixed.
# Where the router reports a wire that ends over the block in violation with the block, the
# end nearer the violation moves one track pitch towards the wire's other end, and the wire
# is routed again. Only what the abstract shows can move an end. Cross wires and turns have no
# end over the block that could move, since a turn's corner stays on its crossing.
proc block_conflicts {report} {
  set conflicts [dict create]
  set file [open $report]
  set text [read $file]
  close $file
  foreach {- name x1 y1 x2 y2} [regexp -all -inline \
      {srcs: net:(\S+) inst:\S+\s+bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\)} $text] {
    dict lappend conflicts $name [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  }
  return $conflicts
}

proc move_pin {bterm dx dy} {
  set old [lindex [$bterm getBPins] 0]
  set box [lindex [$old getBoxes] 0]
  set layer [$box getTechLayer]
  set corners [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
  odb::dbBPin_destroy $old
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer {*}$corners
  $pin setPlacementStatus FIRM
}

set pitch 64
set dbu [$block getDbUnitsPerMicron]
set moves [open $out/moved_ends.txt w]
for {set round 1} {$round <= $env(TRIAL_END_ROUNDS)} {incr round} {
  set moved 0
  dict for {name centres} [block_conflicts $out/route_drc.rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![regexp {_(ends|supply)_} $name]} continue

    # Pin a stands at the low end of the wire and b at the high end.
    lassign [lindex $centres 0] x y
    set distances {}
    foreach end {a b} {
      set box [[lindex [[$block findBTerm ${name}_$end] getBPins] 0] getBBox]
      lappend distances [expr {hypot($x * $dbu - ([$box xMin] + [$box xMax]) / 2, $y * $dbu - ([$box yMin] + [$box yMax]) / 2)}]
    }
    set end [expr {[lindex $distances 0] <= [lindex $distances 1] ? "a" : "b"}]
    set step [expr {$end eq "a" ? $pitch : -$pitch}]
    set bterm [$block findBTerm ${name}_$end]
    if {[string match m6_* $name]} {
      move_pin $bterm $step 0
    } else {
      move_pin $bterm 0 $step
    }
    odb::dbWire_destroy [$net getWire]
    puts $moves "$name [$bterm getName] round $round by $step"
    incr moved
  }
  if {$moved == 0} break
  puts "trial route: round $round moved $moved ends"
  route_trial $out
}
close $moves
drt::check_drc -output_file $out/check_drc.rpt

write_def $out/routed.def
puts "trial route: [llength [$block getNets]] nets"
