# Pins of the final layout by group, with their edge, layer and place, and the worst setup and
# hold slack of the paths through them at one corner, on the sign-off run's parasitics or the
# ECO stage's extraction.
foreach lef [concat $env(TECH_LEF) $env(STD_LEF_FILES) $env(MACRO_LEF_FILES)] {
  read_lef $lef
}
foreach lib [concat $env(CORNER_LIB_FILES) $env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_def $env(REPORT_DEF)
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
read_spef $env(REPORT_SPEF)
# Ports that the mode holds by case analysis are reported as constant.
set constant {}
set sdc [open $env(SDC_FILE)]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^set_case_analysis \S+ \[get_ports \{?([^\]\}]+)\}?\]} $line -> names]} {
    lappend constant {*}$names
  }
}
close $sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# GROUPS
set groups [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set group [regsub {\[[0-9]+\]$} $name {}]
  if {$group in {scan_in scan_out}} {
    set group [expr {$name in {scan_in[15] scan_out[15]} ? "$group\[15\]" : "$group\[14:0\]"}]
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set edge [expr {$x <= [$die xMin] + 1 * $dbu ? "west" : $x >= [$die xMax] - 1 * $dbu ? "east" : \
        $y <= [$die yMin] + 1 * $dbu ? "south" : $y >= [$die yMax] - 1 * $dbu ? "north" : "inside"}]
      dict lappend groups $group [list $name [$bterm getIoType] $edge [[$box getTechLayer] getName] $x $y]
    }
  }
}

proc worst_slack {ports delay} {
  set worst ""
  foreach port $ports {
    set slack [get_property $port [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e10} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "untimed" : [format "%.1f" $worst]}]
}

puts [format "%-16s %-6s %5s %-6s %-5s %-18s %8s %8s" group dir pins edge layer "span (um)" setup hold]
dict for {group pins} $groups {
  set names [lsort -unique [lmap pin $pins {lindex $pin 0}]]
  set direction [lindex $pins 0 1]
  set edges [lsort -unique [lmap pin $pins {lindex $pin 2}]]
  set layers [lsort -unique [lmap pin $pins {lindex $pin 3}]]
  set along [lmap pin $pins {expr {[lindex $pin 2] in {west east} ? [lindex $pin 5] : [lindex $pin 4]}}]
  set span [format "%.2f-%.2f" [expr {[tcl::mathfunc::min {*}$along] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}$along] / double($dbu)}]]
  set ports [get_ports $names]
  if {$group in {core_clk ring_clk}} {
    set setup clock
    set hold clock
  } elseif {$group in $constant} {
    set setup constant
    set hold constant
  } else {
    set setup [worst_slack $ports max]
    set hold [worst_slack $ports min]
  }
  puts [format "%-16s %-6s %5d %-6s %-5s %-18s %8s %8s" $group [string tolower $direction] [llength $names] \
    [join $edges ,] [join $layers ,] $span $setup $hold]
}
