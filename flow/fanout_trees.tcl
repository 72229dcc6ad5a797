# SCAN ENABLE AND RESET TREES
# Placement buffers scan_en and the synchronized resets for the clock gates where it left them.
# Once the gates sit with their registers, each of these nets loses its repeaters and gets a
# tree built from its loads as they now stand: loads are split in halves across the longer side
# of their spread until a group fits one driver, each group gets a buffer at its middle, and the
# buffers are grouped the same way up to the root. Loads that the old repeaters fed inverted get
# an inverter at the root and a tree of their own.
set fanout_limit 16                       ;# loads of a leaf buffer
set fanout_upper_limit 4                  ;# buffers below an upper one
set fanout_site 54
set fanout_row 270

proc fanout_is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Loads behind the repeaters of a net, as {iterm parity}, and the repeaters themselves.
proc fanout_loads {net parity} {
  set loads {}
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[fanout_is_repeater $inst]} {
      set inverts [string match INV* [[$inst getMaster] getName]]
      lassign [fanout_loads [[$inst findITerm Y] getNet] [expr {$parity ^ $inverts}]] more_loads more_repeaters
      lappend loads {*}$more_loads
      lappend repeaters $inst {*}$more_repeaters
    } else {
      lappend loads [list $iterm $parity]
    }
  }
  return [list $loads $repeaters]
}

proc fanout_point {object} {
  set box [expr {[string match *dbITerm* $object] ? [[$object getInst] getBBox] : [$object getBBox]}]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups of at most a limit, by cuts across the longer side. Each cut leaves whole groups on one
# side, so all groups but one are full.
proc fanout_groups {points limit} {
  set count [llength $points]
  if {$count <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set groups [expr {($count + $limit - 1) / $limit}]
  set cut [expr {$groups / 2 * $limit}]
  concat [fanout_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] [fanout_groups [lrange $sorted $cut end] $limit]
}

# A driver sized by its loads and their spread, a buffer or an inverter.
proc fanout_master {group inverting} {
  set xs [lmap point $group {lindex $point 1}]
  set ys [lmap point $group {lindex $point 2}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set weight [expr {[llength $group] + $span / 4.0}]
  set size [expr {$weight <= 6 ? 0 : $weight <= 12 ? 1 : $weight <= 20 ? 2 : 3}]
  if {$inverting} {
    return [lindex {INVx4_ASAP7_75t_R INVx6_ASAP7_75t_R INVx8_ASAP7_75t_R INVx11_ASAP7_75t_R} $size]
  }
  return [lindex {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} $size]
}

proc fanout_cell {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {$x / $::fanout_site * $::fanout_site}] [expr {$y / $::fanout_row * $::fanout_row}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $output_net
  return [list $inst $output_net]
}

# Points are {object x y}: a load's iterm, or a cell built on the level below. Leaf groups take
# up to the leaf limit, and upper levels fewer, since their loads lie far apart. The levels end
# in one cell at the middle of all loads, an inverter where the loads want the complement.
proc fanout_build {tag root_net points inverting} {
  set level 0
  while {$level == 0 || [llength $points] > 1} {
    set limit [expr {$level == 0 ? $::fanout_limit : $::fanout_upper_limit}]
    set next {}
    set index 0
    set groups [fanout_groups $points $limit]
    foreach group $groups {
      set xs [lmap point $group {lindex $point 1}]
      set ys [lmap point $group {lindex $point 2}]
      set x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
      set y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
      set top [expr {[llength $groups] == 1}]
      lassign [fanout_cell fanout_${tag}_${level}_$index [fanout_master $group [expr {$top && $inverting}]] \
        $x $y $root_net] inst net
      foreach point $group {
        set object [lindex $point 0]
        set iterm [expr {[string match *dbITerm* $object] ? $object : [$object findITerm A]}]
        $iterm disconnect
        $iterm connect $net
      }
      lappend next [list $inst $x $y]
      incr index
    }
    set points $next
    incr level
    incr ::fanout_buffers $index
  }
  return $level
}

proc fanout_rebuild {tag root_net} {
  lassign [fanout_loads $root_net 0] loads repeaters
  foreach inst $repeaters {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  set true_points {}
  set inverted_points {}
  foreach load $loads {
    lassign $load iterm parity
    $iterm disconnect
    set point [list $iterm {*}[fanout_point $iterm]]
    if {$parity} {
      lappend inverted_points $point
    } else {
      lappend true_points $point
    }
  }
  set levels 0
  if {[llength $true_points]} {
    set levels [fanout_build $tag $root_net $true_points 0]
  }
  if {[llength $inverted_points]} {
    set levels [expr {max($levels, [fanout_build ${tag}_inverted $root_net $inverted_points 1])}]
  }
  puts [format "fanout tree: %s, %d loads (%d inverted), %d old repeaters, %d levels" $tag \
    [llength $loads] [llength $inverted_points] [llength $repeaters] $levels]
}

# ROOTS
# scan_en from its port buffer, and each synchronized reset from the scan bypass gate after its
# synchronizer: the first net past the reset flop that fans out beyond one driver.
set fanout_buffers 0
set block [ord::get_db_block]
set scan_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
fanout_rebuild scan_en [[$scan_buffer findITerm Y] getNet]

set reset_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*rst_sync)\.rst_local} [$inst getName]]} {
    lappend reset_flops $inst
  }
}
foreach inst $reset_flops {
  set tag [string map {. _} [lindex [regexp -inline {^(.*rst_sync)\.rst_local} [$inst getName]] 1]]
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  # Past the flop and the bypass gate, to the widest net within three cells.
  set best $net
  set pending [list $net]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach candidate $pending {
      foreach iterm [$candidate getITerms] {
        if {[$iterm isOutputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    foreach candidate $next {
      if {[llength [lindex [fanout_loads $candidate 0] 0]] > [llength [lindex [fanout_loads $best 0] 0]]} {
        set best $candidate
      }
    }
    set pending $next
  }
  if {[llength [lindex [fanout_loads $best 0] 0]] > $fanout_limit} {
    fanout_rebuild $tag $best
  }
}
puts "fanout tree: $fanout_buffers buffers placed"
