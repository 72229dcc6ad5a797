source [file join [file dirname [info script]] read_corners.tcl]
read_db $env(CTS_DIR)/$env(DESIGN).odb
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*}
set_wire_rc -clock -layers {M6 M7}
use_extraction_rules $env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
set report $env(ROUTE_DIR)

# GLOBAL ROUTE
# M6 and M7 already lose one track in four to the reserved-track blockages, so only the lower
# layers are derated for the router's margin.
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file $report/congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "global route: wns %.1f tns %.1f hold %.1f" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $report/global_setup.txt

# REPAIR ON GLOBAL ROUTES
# Without a margin, setup repair here sizes cells down and to slower threshold voltages wherever
# paths meet, and can leave as little as 10 ps. The margin keeps about what the tree left.
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -setup_margin 20
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "global route repaired: wns %.1f tns %.1f hold %.1f" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# DETAILED ROUTE
proc marker_count {drc_report} {
  set drc_file [open $drc_report]
  set count [regexp -all {violation type:} [read $drc_file]]
  close $drc_file
  return $count
}

detailed_route -output_drc $report/drc.rpt -verbose 1
set markers [marker_count $report/drc.rpt]
puts "detailed route: $markers markers"

# CLOCK TRUNK LAYERS
# Where a trunk net runs along a rail on M6, the M6 pad of each supply stack on that rail blocks
# its track, and the router now and then passes under the pad on M2 to M5 instead of jogging on
# M7. Such a net is routed again with the layers of its detour blocked there for that route.
# Each piece of a detour is blocked on its own. One box over all the pieces of a net can cover
# a wide stretch of other wires, and a round with such boxes did not converge.
proc trunk_detours {} {
  set block [ord::get_db_block]
  set reach [$block getDbUnitsPerMicron]
  set found [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || [$net getWire] eq "NULL"} continue
    # Via stacks within a micron of a pin's cell or port are the way into the pin.
    set pins {}
    foreach box [concat [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}] \
                   [lmap bterm [$net getBTerms] {$bterm getBBox}]] {
      lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set level [[[expr {$via eq "NULL" ? [$shape getVia] : $via}] getBottomLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if {$level >= 6} continue
      set at_pin 0
      foreach pin $pins {
        lassign $pin x1 y1 x2 y2
        if {[$shape xMin] >= $x1 && [$shape xMax] <= $x2 && [$shape yMin] >= $y1 && [$shape yMax] <= $y2} {
          set at_pin 1
          break
        }
      }
      if {!$at_pin} {
        dict lappend found [$net getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $level]
      }
    }
  }
  return $found
}

proc detour_pieces {detours} {
  set count 0
  dict for {net_name boxes} $detours {
    incr count [llength $boxes]
  }
  return $count
}

# A round stays only if it leaves fewer detour pieces and no more markers than it found, and the
# rounds stop at the first that does not. Without that test a round can push a detour onto
# another net or leave markers, and the next round starts from a worse layout.
set detours [trunk_detours]
set rounds 0
while {[dict size $detours] && $rounds < 3} {
  incr rounds
  puts "clock trunk layers: round $rounds, [detour_pieces $detours] detour pieces below M6 on [join [dict keys $detours] { }]"
  set kept [keep_if_better {
    set held {}
    global_route -start_incremental
    dict for {net_name boxes} $detours {
      foreach box $boxes {
        lassign $box xmin ymin xmax ymax lowest
        for {set level $lowest} {$level <= 5} {incr level} {
          lappend held [odb::dbObstruction_create $block [[ord::get_db_tech] findRoutingLayer $level] \
            [expr {$xmin - 100}] [expr {$ymin - 100}] [expr {$xmax + 100}] [expr {$ymax + 100}]]
        }
      }
      odb::dbWire_destroy [[$block findNet $net_name] getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $report/drc_round.rpt -verbose 1
    foreach obstruction $held {
      odb::dbObstruction_destroy $obstruction
    }
    set round_detours [trunk_detours]
    set round_markers [marker_count $report/drc_round.rpt]
  } {[detour_pieces $round_detours] < [detour_pieces $detours] && $round_markers <= $markers}]
  puts [format "clock trunk layers: round %d %s, %d pieces and %d markers after it" $rounds \
    [expr {$kept ? "kept" : "taken back"}] [detour_pieces $round_detours] $round_markers]
  if {!$kept} break
  set detours $round_detours
  set markers $round_markers
  file copy -force $report/drc_round.rpt $report/drc.rpt
}
puts "clock trunk layers: [dict size $detours] nets with detours after $rounds rounds, $markers markers"

# ANTENNAS
# The kit has no antenna rules, so the check can only come out empty.
puts "antennas: [check_antennas] violations"

# FILL
# Each threshold voltage has its own fillers, so a row takes those of its neighbours' implant.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $report/$env(DESIGN).odb
write_def $report/$env(DESIGN).def
write_verilog $report/$env(DESIGN).v
puts "wiring faults: [wiring_faults]"

# ROUTED TIMING
extract_for_timing
write_spef $report/$env(DESIGN).spef
foreach corner $corners {
  puts [format "routed %s: wns %.1f tns %.1f hold %.1f" $corner [worst_slack -max -scene $corner] \
    [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $report/setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 > $report/hold.txt
