read_lef $env(TECH_LEF)
foreach lef [concat $env(STD_LEF_FILES) $env(MACRO_LEF_FILES)] {
  read_lef $lef
}
foreach lib [concat $env(VIEW_LIB_FILES) $env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $env(ECO_DIR)/$env(DESIGN).odb

set ::clock_tree_built 1
set ::block_views 1
read_sdc $env(SDC_FUNC)
write_timing_model -library_name $env(DESIGN)_slow $env(BAD_LIB)
