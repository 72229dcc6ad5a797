source [file join [file dirname [info script]] read_libraries.tcl]
read_verilog $env(NETLIST)
link_design $env(DESIGN)

# OUTLINE
# Fixed at RTL freeze from the synthesized netlist of that day: 8,823.6 um2 of cells and
# 2,715.3 um2 of macros at 50% of the core, 1.6 times as wide as high with the die margin,
# on whole rows, give a core of 445 rows of 3,590 sites (193.86 x 120.15 um). The die adds a
# margin of five rows on every side. The cell area below is printed as a check against it.
# A derivative gives its own rows and sites, fixed the same way from its own synthesis.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set rows [expr {[info exists env(CORE_ROWS)] ? $env(CORE_ROWS) : 445}]
set sites [expr {[info exists env(CORE_SITES)] ? $env(CORE_SITES) : 3590}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set margin [expr {5 * $row_height}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source [file join [file dirname [info script]] setup.tcl]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows), die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $rows $die_width $die_height]

# MACROS AND PINS
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

# TAPS
# Rows are cut 1.08 um clear of every macro, which is also the macros' keep-out.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# POWER
source [file join [file dirname [info script]] power_grid.tcl]
source [file join [file dirname [info script]] reserved_tracks.tcl]

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

set outline [open $env(FLOORPLAN_DIR)/outline.txt w]
puts $outline "cell_area $cell_area macro_area $macro_area"
close $outline

write_db $env(FLOORPLAN_DIR)/$env(DESIGN).odb
write_def $env(FLOORPLAN_DIR)/$env(DESIGN).def
