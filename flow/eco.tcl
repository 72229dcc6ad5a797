source [file join [file dirname [info script]] read_corners.tcl]
read_db $env(ROUTE_DIR)/$env(DESIGN).odb
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*}
set_wire_rc -clock -layers {M6 M7}
set block [ord::get_db_block]
set report $env(ECO_DIR)

# ROUTED PARASITICS
# The route stage's own extraction is read back. Extracting in this session ahead of the
# repair would drop the router's patches from the database.
read_spef $env(ROUTE_DIR)/$env(DESIGN).spef

# LIMITS AT THE SLOW CORNER
# Both modes hold scan_en and scan_mode constant, so the timer gives their buffer tree no slew,
# while sign-off checks it all the same. Limits are counted and repaired with the scan ports
# free, and the constraints are read again afterwards.
proc limit_violations {report_file} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow -digits 4 > $report_file
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  read_sdc $::env(SDC_FUNC)
  return $count
}

set limit_misses [limit_violations $report/limits_routed.txt]
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "eco: before wns %.1f hold %.1f limits %d" $setup_slack $hold_slack $limit_misses]

# REPAIR ROUND
# A layout that meets timing and every limit passes through unchanged.
if {$limit_misses || $setup_slack < 0 || $hold_slack < 0} {
  remove_fillers

  # Cells and pins as routed, to find what the repair touches.
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }

  global_route -start_incremental
  if {$limit_misses} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design
    read_sdc $env(SDC_FUNC)
  }
  if {$setup_slack < 0} {
    repair_timing -setup -skip_last_gasp -skip_cell_moves
  }
  if {$hold_slack < 0} {
    repair_timing -hold -hold_margin 5
  }

  # New and resized cells alone go to legal sites.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets whose pins changed or moved lose their wires, and the router takes them again.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set rerouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: [llength $locked] cells held, [dict size $touched] nets touched, $rerouted wires taken up"

  global_route -end_incremental
  detailed_route -output_drc $report/drc.rpt -verbose 1
  set drc_file [open $report/drc.rpt]
  set markers [regexp -all {violation type:} [read $drc_file]]
  close $drc_file
  puts "eco: detailed route $markers markers"

  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement
}

# Written before the extraction below, which drops the router's patches.
write_db $report/$env(DESIGN).odb
write_def $report/$env(DESIGN).def
write_verilog $report/$env(DESIGN).v

# CHECK ON EXTRACTED WIRES
use_extraction_rules $env(PLATFORM_DIR)/rcx_patterns.rules
extract_for_timing
write_spef $report/$env(DESIGN).spef
set limit_misses [limit_violations $report/limits.txt]
puts [format "eco: after wns %.1f hold %.1f limits %d" [worst_slack -max] [worst_slack -min] $limit_misses]
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $report/setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 > $report/hold.txt

# A layout that still breaks a limit leaves no database behind, so make takes the stage again.
if {$limit_misses} {
  file delete $report/$env(DESIGN).odb $report/$env(DESIGN).def $report/$env(DESIGN).v
  error "eco: $limit_misses slew, capacitance or fanout limits broken at the slow corner, see $report/limits.txt"
}
