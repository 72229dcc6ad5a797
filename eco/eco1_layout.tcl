source [file join [file dirname [info script]] .. flow read_corners.tcl]
read_db $env(START_DIR)/$env(DESIGN).odb
source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*}
set_wire_rc -clock -layers {M6 M7}
set block [ord::get_db_block]
set report $env(ECO1_LAYOUT_DIR)
set prefix eco1_

# START
read_spef $env(START_DIR)/$env(DESIGN).spef
proc slack_line {} {
  set figures {}
  foreach corner $::corners {
    lappend figures [format "%s wns %.1f hold %.1f" $corner [worst_slack -max -scene $corner] \
      [worst_slack -min -scene $corner]]
  }
  return [join $figures ", "]
}
puts "eco1: start [slack_line]"

# REGISTERS BY NAME
# Registers keep their RTL names, with the flop type appended after a dollar sign. The database
# escapes the brackets inside a name, which are dropped here.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} [string map {\\ ""} [$inst getName]] -> register]} {
    dict set registers $register $inst
  }
}

proc register_pin {register pin} {
  if {![dict exists $::registers $register]} {
    error "eco1: no register $register in the start layout"
  }
  set iterm [[dict get $::registers $register] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: $register has no net on $pin"
  }
  return $iterm
}

# PORTS OF THE LOGIC NETLIST
# Each bus of register outputs goes to the QN nets of the registers named here, bit by bit.
set register_buses {
  slot_used_n        u_regs.g_slot[%d].used
  msi_alarm_n        u_regs.msi_alarm[%d]
  msi_bad_n          u_oh_extract.g_msi_slot[%d].mismatch
  chan_enable_n      u_regs.cfg_chan_enable[%d]
  gmp_sync_n         u_gmp.gmp_sync[%d]
  events_n           u_regs.events[%d]
  align_loss_count_n u_regs.align_loss_count[%d]
  stage_n            u_regs.stage[%d]
  group_n            u_regs.group[%d]
  index_n            u_regs.index[%d]
}

# The reset leaf that already feeds the data logic of read_held[4:1]; it is high out of reset.
set reset_net [$block findNet fanout_u_core_rst_sync_1_16_net]
if {$reset_net eq "NULL"} {
  error "eco1: the reset leaf net is missing"
}

proc port_net {port} {
  if {$port eq "rst_n"} {
    return $::reset_net
  }
  if {![regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
    error "eco1: unknown port $port"
  }
  if {[dict exists $::register_buses $bus]} {
    return [[register_pin [format [dict get $::register_buses $bus] $bit] QN] getNet]
  }
  if {$bus eq "read_held_d_old"} {
    return [[register_pin "u_regs.read_held\[$bit\]" D] getNet]
  }
  if {$bus eq "read_held_d"} {
    return [odb::dbNet_create $::block "${::prefix}read_held_d_$bit"]
  }
  error "eco1: unknown port $port"
}

# LOGIC NETLIST
# A flat netlist of library cells: each instance is a master, a name and its pin connections.
set netlist_file [open $env(ECO1_LOGIC_NETLIST)]
set netlist [read $netlist_file]
close $netlist_file
set ports [dict create]
foreach {- direction range names} [regexp -all -inline {\m(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);} $netlist] {
  foreach name [split [string map {" " ""} $names] ,] {
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    } else {
      dict set ports $name $direction
    }
  }
}
set cells {}
foreach {- master name pins} [regexp -all -inline {\m(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $netlist] {
  lappend cells $master $name [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins]
}
puts "eco1: logic netlist [expr {[llength $cells] / 3}] cells, [dict size $ports] port bits"

# GLOBAL ROUTE SESSION
# Opened ahead of the edits so that the router follows every net they touch.
global_route -start_incremental

# FILLERS OUT
# Every filler is taken out while the new cells are legalized and put back afterwards under its
# own name where no new cell landed.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# NEW CELLS AND NETS
# The data input of read_held[4:1] moves to the new OR output, whose other input is the old net.
set touched [dict create]
set new_insts {}
set nets [dict create]
foreach port [dict keys $ports] {
  dict set nets $port [port_net $port]
  dict set touched [[dict get $nets $port] getName] 1
}
foreach bit {1 2 3 4} {
  set data_pin [register_pin "u_regs.read_held\[$bit\]" D]
  $data_pin disconnect
  $data_pin connect [dict get $nets "read_held_d\[$bit\]"]
}
foreach {master_name name pins} $cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master "$prefix[string trim $name _\\]"]
  lappend new_insts $inst
  foreach {- pin net_name} $pins {
    set net_name [string trim $net_name]
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block "$prefix[string trim $net_name _]"]
    }
    set net [dict get $nets $net_name]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
}
puts "eco1: [llength $new_insts] cells added, [dict size $touched] nets with new pins"

# PLACEMENT
# Each new cell goes to the centre of what it connects to: the drivers of the start layout's nets
# it reads, the read_held flops it drives, and the new cells beside it, repeated until the tree
# settles. Every start cell is locked, so only new cells are legalized.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set fixed_points [dict create]
set neighbours [dict create]
foreach inst $new_insts {
  set points {}
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $new_names [$other_inst getName]]} {
        lappend others $other_inst
      } elseif {[$other isOutputSignal] || ([$iterm isOutputSignal] && [$other isInputSignal])} {
        lappend points [pin_point $other]
      }
    }
  }
  dict set fixed_points $inst $points
  dict set neighbours $inst $others
}

set centre [dict create]
set core [$block getCoreArea]
foreach inst $new_insts {
  dict set centre $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set points [concat [dict get $fixed_points $inst] [lmap other [dict get $neighbours $inst] {dict get $centre $other}]]
    set x 0
    set y 0
    foreach point $points {
      lassign $point px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    dict set centre $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_insts {
  lassign [dict get $centre $inst] x y
  $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y - [[$inst getMaster] getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $new_insts {
  lassign [dict get $centre $inst] x y
  set box [$inst getBBox]
  set moved [expr {max($moved, abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
}
puts [format "eco1: new cells legalized, at most %.2f um from their centres" [expr {$moved / double([$block getDbUnitsPerMicron])}]]

# FILLERS BACK
# A filler that overlaps a new cell stays out. Rows are binned by their y so that each filler is
# tested against the new cells of its own row alone.
set new_by_row [dict create]
foreach inst $new_insts {
  set box [$inst getBBox]
  dict lappend new_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set fillers_out 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set overlap 0
  if {[dict exists $new_by_row $y]} {
    foreach span [dict get $new_by_row $y] {
      lassign $span left right
      if {$x < $right && $x + [$master getWidth] > $left} {
        set overlap 1
        break
      }
    }
  }
  if {$overlap} {
    incr fillers_out
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "eco1: [llength $fillers] fillers, $fillers_out taken out where new cells stand"

# ROUTING
# Nets with new or moved pins lose their wires; every other wire is loaded as routed.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco1: [dict size $touched] nets touched, $rerouted wires taken up"
global_route -end_incremental

# HELD WIRING
# Left to itself, the detailed router moved about a hundred neighbouring nets, clock leaf nets
# among them, and marking wires FIXED does not stop it. Every net the ECO leaves alone is made
# special for the detailed route, its wire set aside and a copy of its shapes given as special
# wires, so the router sees them as fixed metal and routes only the nets of the change. The
# copies go afterwards, and the nets take back the wires they had. Signal nets with metal below M4 over a new cell, or within a
# few tracks beside it, stay free, since held they shut the new cell's pins in (DRT-0073).
# Note that the router keeps only the layer's own spacing from a held clock net, not the double
# spacing of its non-default rule.
set row_height [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set row_height [$row_height getHeight]
set reach [expr {[$block getDbUnitsPerMicron] / 5}]
set new_boxes [dict create]
foreach inst $new_insts {
  set box [$inst getBBox]
  dict lappend new_boxes [expr {[$box yMin] / $row_height}] \
    [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
}

proc over_new_cell {x1 y1 x2 y2} {
  for {set row [expr {$y1 / $::row_height}]} {$row <= $y2 / $::row_height} {incr row} {
    if {![dict exists $::new_boxes $row]} continue
    foreach box [dict get $::new_boxes $row] {
      lassign $box bx1 by1 bx2 by2
      if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
        return 1
      }
    }
  }
  return 0
}

set held {}
set freed {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
  set boxes {}
  set free 0
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set level [[$shape getTechLayer] getRoutingLevel]
    } else {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend boxes [list $via [expr {[$shape xMin] - [[$via getBBox] xMin]}] [expr {[$shape yMin] - [[$via getBBox] yMin]}]]
      set level [[$via getBottomLayer] getRoutingLevel]
    }
    if {!$free && [$net getSigType] ne "CLOCK" && $level < 4 \
        && [over_new_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      set free 1
    }
  }
  if {$free} {
    lappend freed [$net getName]
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    odb::dbSBox_create $swire {*}$box NONE
  }
  set wire [$net getWire]
  $wire detach
  $net setSpecial
  lappend held [list $net $swire $wire]
}
puts "eco1: [llength $held] nets held as routed, [llength $freed] beside new cells left free"

# CLOCK RULE CLEARANCE
# The router holds a net to the spacing of its own non-default rule, but keeps only the layer's
# spacing from a held clock wire, whose rule it no longer sees. Each net of the change therefore
# routes under a rule of its own with the clock rules' spacing on M6 and M7, which keeps it off
# the clock wires' double spacing. The rule is taken off again once the route is done.
create_ndr -name ${prefix}clock_clearance -spacing {M6:M7 *2}
set clearance [$block findNonDefaultRule ${prefix}clock_clearance]
set cleared {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getNonDefaultRule] eq "NULL"} {
    $net setNonDefaultRule $clearance
    lappend cleared $net
  }
}
puts "eco1: [llength $cleared] nets of the change routed with the clock rules' spacing on M6 and M7"

detailed_route -output_drc $report/drc.rpt -verbose 1
set drc_file [open $report/drc.rpt]
set markers [regexp -all {violation type:} [read $drc_file]]
close $drc_file
puts "eco1: detailed route $markers markers"

foreach item $held {
  lassign $item net swire wire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
foreach net $cleared {
  $net setNonDefaultRule NULL
}

# The whole layout is checked again once the held nets have their own wires back.
drt::check_drc -output_file $report/drc_final.rpt
set drc_file [open $report/drc_final.rpt]
set markers [regexp -all {violation type:} [read $drc_file]]
close $drc_file
puts "eco1: design rule check $markers markers"

# FILL
filler_placement -prefix ${prefix}FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $report/$env(DESIGN).odb
write_def $report/$env(DESIGN).def
write_verilog $report/$env(DESIGN).v

# CHECK ON EXTRACTED WIRES
use_extraction_rules $env(PLATFORM_DIR)/rcx_patterns.rules
extract_for_timing
write_spef $report/$env(DESIGN).spef
puts "eco1: routed [slack_line]"
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $report/setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 > $report/hold.txt
report_checks -path_delay max -through [get_pins -of_objects [get_cells ${prefix}*]] -digits 1 > $report/setup_new.txt
