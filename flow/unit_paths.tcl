source [file join [file dirname [info script]] read_corners.tcl]
read_db $env(STAGE_DB)
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built $env(CLOCK_TREE_BUILT)
read_sdc $env(SDC_FUNC)
estimate_parasitics -placement

# WORST PATHS INTO ONE UNIT
# Setup at the slow corner into the unit's registers, from registers and from ports, and the
# worst that also starts in the unit, with the clock paths written out.
set unit_cells [get_cells $env(UNIT_CELLS)]
set report $env(UNIT_REPORT)
report_checks -path_delay max -scenes slow -to $unit_cells -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -scenes slow -from $unit_cells -to $unit_cells -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report

proc path_line {label path} {
  puts [format "unit %s: %s %.1f ps at slow, %s to %s" $::env(UNIT_CELLS) $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
path_line "from registers" [lindex [find_timing_paths -path_delay max -scenes slow -from [all_registers] -to $unit_cells] 0]
path_line "from ports" [lindex [find_timing_paths -path_delay max -scenes slow -from [all_inputs] -to $unit_cells] 0]
path_line "inside" [lindex [find_timing_paths -path_delay max -scenes slow -from $unit_cells -to $unit_cells] 0]
