# LIBRARIES
# Low-Vt cells come first, so they set the units and win the ties.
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

# BARRED CELLS
# Scan flops come in by the swap after the floorplan, so flops without a scan twin are barred here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL* *_SRAM}

# RTL
foreach define $env(SYNTH_DEFINES) {
  read_rtl -define $define
}
read_rtl -top $env(SYNTH_TOP) -parameter N_CHAN=$env(N_CHAN) {*}$env(RTL_FILES)

# REGISTERS
# Every register of the RTL keeps its flop, named alike, so the netlist pairs with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# SYNTHESIS
# Area is the goal beside the clock: the floorplan check holds the synthesized cells and macros
# to 50% of the core fixed at RTL freeze, within one point. gatesyn also builds for balance and
# keeps that netlist where it is smaller or faster.
synthesize -goal area -stages $env(SYNTH_DIR)/stages

# REPORTS
report_results > $env(SYNTH_DIR)/synth_results.txt
report_cell_usage -flat > $env(SYNTH_DIR)/synth_cells.txt
report_estimate > $env(SYNTH_DIR)/synth_estimate.txt
report_checks -path_count 20 > $env(SYNTH_DIR)/synth_paths.txt
write_register_record $env(SYNTH_DIR)/synth_registers.tsv
write_netlist $env(SYNTH_DIR)/$env(SYNTH_TOP).v
