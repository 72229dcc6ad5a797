# VIEW
# The block flat on its final database, or its Liberty view as one cell in a top.
set view $env(PORT_VIEW)
set corner $env(CORNER)

if {$view eq "block"} {
  read_lef $env(TECH_LEF)
  foreach lef [concat $env(STD_LEF_FILES) $env(MACRO_LEF_FILES)] {
    read_lef $lef
  }
  foreach lib [concat $env(CORNER_LIB_FILES) $env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
  read_def $env(BLOCK_DEF)
} elseif {$view eq "model"} {
  read_lef $env(TECH_LEF)
  read_lef $env(MODEL_LEF)
  read_liberty $env(MODEL_LIB)
  # The macros' views, so that the constraints' derate on them names something.
  foreach lib $env(MACRO_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $env(WRAPPER_NETLIST)
  link_design $env(WRAPPER_TOP)
} else {
  error "PORT_VIEW must be block or model, not $view"
}

# The views were written without the chip's driving cell, and are timed the same way here.
set ::clock_tree_built 1
set ::block_views 1
read_sdc $env(SDC_FUNC)
if {$view eq "block"} {
  read_spef $env(BLOCK_SPEF)
}

# PORT GROUPS
set groups {
  rx  input  {rx_data[*] rx_valid rx_sof rx_somf}
  tx  output {tx_data[*] tx_valid[*] tx_chan[*]}
  ring_in  input  {ring_in[*] ring_in_valid}
  ring_out output {ring_out[*] ring_out_valid}
}

# PORT PATHS
# Each port's worst path is referred to the clock edge at the block's clock port: the latest and
# earliest arrival allowed at an input, the latest and earliest arrival at an output. Unlike
# slack, these times do not depend on where the budgets count from (the mean register clock
# arrival in the block, the clock port in a top).
# One search per group and side finds the worst paths to each endpoint. An endpoint that fills
# its count may hide a port's worst path, so that stops the run.
set paths_per_endpoint 4
proc worst_paths {direction ports side} {
  global paths_per_endpoint
  set found [dict create]
  set per_endpoint [dict create]
  set direction_option [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach path [find_timing_paths $direction_option $ports -path_delay $side -group_path_count 100000 \
      -endpoint_path_count $paths_per_endpoint -unique_paths_to_endpoint] {
    set endpoint [get_full_name [get_property $path endpoint]]
    dict incr per_endpoint $endpoint
    if {[dict get $per_endpoint $endpoint] >= $paths_per_endpoint} {
      error "$endpoint ends $paths_per_endpoint or more port paths: raise paths_per_endpoint"
    }
    set port [get_full_name [expr {$direction eq "input" ? [get_property $path startpoint] : [get_property $path endpoint]}]]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $found $port] || $slack < [lindex [dict get $found $port] 0]} {
      dict set found $port [list $slack $path]
    }
  }
  return $found
}

set out [open $env(PORT_TIMING) w]
puts $out "# view $view corner $corner"
foreach {group direction patterns} $groups {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "no ports in group $group"
  }
  foreach {check side} {setup max hold min} {
    set found [worst_paths $direction $ports $side]
    foreach port $ports {
      set name [get_full_name $port]
      if {![dict exists $found $name]} {
        puts $out "$group\t$name\t$check\tunconstrained\t-\t-"
        continue
      }
      lassign [dict get $found $name] slack path
      if {$direction eq "input"} {
        set port_arrival [get_property [lindex [get_property $path points] 0] arrival]
        set time [expr {$check eq "setup" ? $port_arrival + $slack : $port_arrival - $slack}]
        set other [get_full_name [get_property $path endpoint]]
      } else {
        set time [sta::time_sta_ui [$path data_arrival_time]]
        set other [get_full_name [get_property $path startpoint]]
      }
      puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $group $name $check $time $slack $other]
    }
  }
}

# CLOCK PORTS
# Insertion delay without derates, since the timer reports a model's internal latency as
# written, and the load each clock port puts on the chip's tree.
unset_timing_derate
foreach clock {core_clk ring_clk} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock $clock -digits 3
  set text [sta::redirect_string_end]
  set edges {}
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> } $line -> edge]} {
      set current $edge
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      puts $out [format "clock\t%s\tlatency_%s_min\t%.3f\t-\t-" $clock $current $early]
      puts $out [format "clock\t%s\tlatency_%s_max\t%.3f\t-\t-" $clock $current $late]
      lappend edges $current
    }
  }
  if {[lsort $edges] ne {fall rise}} {
    error "no latency read for $clock"
  }
  sta::redirect_string_begin
  report_net -digits 4 $clock
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s*([0-9.]+)-([0-9.]+)} $text -> low high]} {
    error "no capacitance read for $clock"
  }
  puts $out [format "clock\t%s\tcapacitance_fF\t%.4f\t-\t-" $clock $high]
}
close $out
puts "port timing: $view at $corner written to $env(PORT_TIMING)"
