# LIBRARIES
foreach lib $env(STD_LIB_FILES) {
  read_liberty $lib
}
foreach lib $env(MACRO_LIB_FILES) {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef $env(STD_LEF_FILES) {
  read_lef $lef
}
set_thread_count $env(THREADS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL* *_SRAM}

# UNITS KEPT
# The same synthesis as the flow's, with every module kept, so that cells count by unit. Logic
# is not optimized across the borders, so the total comes out a little above the flat netlist.
set_keep_hierarchy -all

# RTL
read_rtl -top $env(SYNTH_TOP) -parameter N_CHAN=$env(N_CHAN) {*}$env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# SYNTHESIS
synthesize
report_cell_usage > $env(SYNTH_DIR)/units_cells.txt
report_results > $env(SYNTH_DIR)/units_results.txt
