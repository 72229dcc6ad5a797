# LIBRARIES
# The same slow-corner views and barred cells as the block's synthesis.
foreach lib $env(STD_LIB_FILES) {
  read_liberty $lib
}
set_thread_count $env(THREADS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL* *_SRAM}

# RTL
read_rtl -top $env(SYNTH_TOP) -parameter N_CHAN=$env(N_CHAN) {*}$env(RTL_FILES)

# SYNTHESIS
# The logic has no register and no clock of its own, so it is built against the core period.
synthesize -period $env(SYNTH_PERIOD) -stages $env(SYNTH_DIR)/stages

# REPORTS
report_results > $env(SYNTH_DIR)/synth_results.txt
report_cell_usage -flat > $env(SYNTH_DIR)/synth_cells.txt
report_checks -path_count 5 > $env(SYNTH_DIR)/synth_paths.txt
write_netlist $env(SYNTH_DIR)/$env(SYNTH_TOP).v
