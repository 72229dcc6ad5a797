# LAYOUT TOOL HOOKS
# The layout scripts call these for the few steps that use the layout tool's own commands or
# options. Another OpenROAD-based tool replaces the bodies here and leaves the scripts alone.

# Global placement with a fixed seed, so runs repeat at a fixed thread count.
proc place_cells {args} {
  global_placement {*}$args -random_seed 1
}

# Design repair that also buffers inputs held by case analysis (scan_en in the mission mode).
proc repair_design_all_ports {} {
  repair_design -case_ports
}

# Layer range of one net for the router.
proc hold_net_to_layers {net_name layers} {
  set_net_routing -layers $layers [get_nets $net_name]
}

# Extraction rules of the kit, and extraction of the routed wires for timing.
proc use_extraction_rules {rules_file} {
  set_extraction_rules_file $rules_file
}

proc extract_for_timing {} {
  extract_parasitics -for_timing
}

# Steps that stay only if a test passes after them, and are otherwise taken back with their
# wiring. Both run in the caller's scope. Returns 1 when the steps stay.
proc keep_if_better {steps test} {
  begin_trial
  uplevel 1 $steps
  if {[uplevel 1 [list expr $test]]} {
    end_trial -keep
    return 1
  }
  end_trial -undo
  return 0
}

# Opens, dead ends and loops of the routed wiring by metal alone; returns the fault count.
proc wiring_faults {} {
  check_wiring
}
