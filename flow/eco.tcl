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

# CLASSES
# A net belongs to the tree of the first driver above it that is not a repair buffer: the scan
# enable and reset trees built with the clock tree, the clock, or other logic.
proc net_class {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {scan_en scan_mode}} {
          return scan
        }
      }
      return other
    }
    set name [$driver getName]
    if {[regexp {^fanout_scan_en} $name] || $name eq $::scan_port_buffer} {
      return scan
    }
    if {[regexp {^fanout_.*rst} $name]} {
      return reset
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return other
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return other
}

proc class_counts {nets} {
  set counts [dict create scan 0 reset 0 clock 0 other 0]
  foreach net $nets {
    if {$net eq "NULL"} continue
    dict incr counts [net_class $net]
  }
  return [join [lmap {class count} $counts {list $class $count}] ", "]
}

# Nets of the pins in a limit report.
proc limit_nets {report_file} {
  set nets [dict create]
  set file [open $report_file]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
    set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
    dict set nets [$iterm getNet] 1
  }
  close $file
  return [dict keys $nets]
}

set scan_port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_port_buffer [$scan_port_buffer getName]
set limit_misses [limit_violations $report/limits_routed.txt]
puts "eco: nets with limits broken by class: [class_counts [limit_nets $report/limits_routed.txt]]"
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "eco: before wns %.1f hold %.1f limits %d" $setup_slack $hold_slack $limit_misses]

# REPAIR ROUND
# A layout that meets timing and every limit passes through unchanged. Hold is repaired below
# a small margin, since hold inside a chip's flat timing came out a few picoseconds worse than
# in the block alone.
set hold_floor 5.0
if {$limit_misses || $setup_slack < 0 || $hold_slack < $hold_floor} {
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
  if {$hold_slack < $hold_floor} {
    repair_timing -hold -hold_margin [expr {$hold_floor + 3.0}]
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
  puts "eco: nets touched by class: [class_counts [lmap name [dict keys $touched] {$block findNet $name}]]"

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
