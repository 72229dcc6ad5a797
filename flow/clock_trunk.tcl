# CLOCK TRUNK
# Sourced after the tree is built. Every clock net that drives a buffer, an inverter or a clock
# gate, from the port to the inputs of the last cluster buffers, takes a trunk rule and is held to
# M6 and M7.
set trunk_nets 0
set mixed {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set drives_tree 0
  set drives_sink 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set drives_sink 1
      }
    } else {
      set drives_tree 1
    }
  }
  if {$drives_tree && $drives_sink} {
    lappend mixed [$net getName]
  } elseif {$drives_tree} {
    # A double-width stub of such a short net stood 16 nm beside reserved tracks, where the
    # spacing table asks 72 nm beside wires that wide.
    if {[string match clknet_* [$net getName]]} {
      assign_ndr -ndr clock_branch -net [$net getName]
    } else {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
    hold_net_to_layers [$net getName] M6-M7
    incr trunk_nets
  }
}
puts "clock trunk: $trunk_nets nets on the trunk rule"
if {[llength $mixed]} {
  error "clock trunk: nets drive both the tree and registers: [join $mixed { }]"
}
