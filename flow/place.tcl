source [file join [file dirname [info script]] read_libraries.tcl]
read_db $env(FLOORPLAN_DIR)/$env(DESIGN).odb
source [file join [file dirname [info script]] setup.tcl]
read_sdc $env(SDC_FUNC)
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*}

# FIRST PLACEMENT
place_cells -timing_driven -density 0.60

# SPARE FLOPS
source [file join [file dirname [info script]] spare_flops.tcl]

# SCAN STITCH
source [file join [file dirname [info script]] scan_stitch.tcl]

# REPAIR
# The flow's own fan-out limit gives scan_en, the resets and other wide nets a buffer tree.
# scan_en is held by case analysis in this mode, so its net is buffered with the other ports.
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design_all_ports

source [file join [file dirname [info script]] port_buffers.tcl]

# FINAL PLACEMENT
place_cells -timing_driven -incremental -density 0.60

# SPARE GATES
source [file join [file dirname [info script]] spare_gates.tcl]

estimate_parasitics -placement
repair_design_all_ports
detailed_placement
check_placement -verbose
global_connect

write_db $env(PLACE_DIR)/$env(DESIGN).odb
write_def $env(PLACE_DIR)/$env(DESIGN).def
write_verilog $env(PLACE_DIR)/$env(DESIGN).v
