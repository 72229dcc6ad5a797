# BLOCK VIEWS
# One session a corner, since a session with several corners writes every timing view with the
# slow clock-to-output. The abstract, netlist and reserved-track list come from the slow one.
read_lef $env(TECH_LEF)
foreach lef [concat $env(STD_LEF_FILES) $env(MACRO_LEF_FILES)] {
  read_lef $lef
}
foreach lib [concat $env(VIEW_LIB_FILES) $env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $env(ECO_DIR)/$env(DESIGN).odb
set block [ord::get_db_block]
set corner $env(VIEW_CORNER)
set views $env(VIEWS_DIR)

# TIMING MODEL
# The port drivers are the chip's, so the model is written without them.
set ::clock_tree_built 1
set ::block_views 1
read_sdc $env(SDC_FUNC)
read_spef $env(ECO_DIR)/$env(DESIGN).spef
write_timing_model -library_name $env(DESIGN)_$corner $views/$env(DESIGN)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$env(DESIGN).abstract.lef

  # Fill, taps and decaps have no signal pin and stay out of the netlist, as in the netlist that
  # sign-off writes from the database for its own checks.
  set physical_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend physical_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_masters $views/$env(DESIGN).v

  # Reserved tracks as blockages of the database, for the abstract to leave open.
  set out [open $views/reserved_tracks.txt w]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M6 M7}} continue
    puts $out "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $out
}
