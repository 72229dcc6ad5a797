# ROUTING LAYERS
# Signals stay on M2 to M7, and clock nets that reach no register or macro (the trunk and tree
# up to the last cluster buffers) are held to M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7
source $env(PLATFORM_DIR)/setRC.tcl

# PADDING
# Every master with five or more signal pins keeps one free site on each side. Clock pins count
# as signal pins, so scan flops (CLK, D, SE, SI, QN) are padded.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore]} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5} {
      lappend padded_masters [$master getName]
    }
  }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
puts "padding: [llength $padded_masters] masters with five or more signal pins"

# CLOCK TRUNK RULES
# Double width and spacing on M6 and M7 for the long trunk nets, double spacing alone for the
# short nets that the tree builder adds below the taps, given once the tree is built.
if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
}
if {[[ord::get_db_block] findNonDefaultRule clock_branch] eq "NULL"} {
  create_ndr -name clock_branch -spacing {M6:M7 *2}
}
