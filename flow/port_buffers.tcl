# PORT BUFFERS
# Every port that switches meets a buffer of its own, so the chip sees one known load or driver.
# A port whose net already runs to a single buffer keeps it. Any other gets one beside the pin,
# the scan outputs among them, and is legalized with the rest.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffers 0
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$name in {core_clk ring_clk}} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  lappend port_nets [$net getName]
  if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue

  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - [$port_buffer_master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [$port_buffer_master getHeight]))}]
  set buffer [insert_buffer -buffer_cell [$port_buffer_master getName] -net [get_nets [$net getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name port_buffer -net_name port_net]

  # An output that the logic also reads would leave those readers behind the buffer on the
  # port net. They go back to the buffer's input.
  if {[$bterm getIoType] eq "OUTPUT"} {
    set buffer_inst [$block findInst [get_full_name $buffer]]
    set inner_net [[$buffer_inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $buffer_inst} {
        $iterm disconnect
        $iterm connect $inner_net
      }
    }
  }
  incr port_buffers
  puts "port buffer: $name"
}

# Later repairs may hang logic on a port net or take its buffer out, as the timing-driven
# placement did with ring_rst_n behind a repair buffer. The nets between port and buffer are
# therefore dont_touch from here on.
set_dont_touch [get_nets $port_nets]
puts "port buffers: $port_buffers added, [llength $port_nets] port nets held"
