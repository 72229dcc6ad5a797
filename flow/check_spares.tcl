read_db $env(SPARE_DB)
set block [ord::get_db_block]
set misses 0
set checked 0

proc expect {condition message} {
  global misses checked
  incr checked
  if {![uplevel 1 [list expr $condition]]} {
    puts "MISS: [uplevel 1 [list subst $message]]"
    incr misses
  }
}

# SPARE CELLS AS PLACED
# Gates and tie cells are FIXED in the placed DEF, flops PLACED.
set def_file [open $env(SPARE_PLACED_DEF)]
set placed [dict create]
foreach line [split [read $def_file] "\n"] {
  if {[regexp {^\s*- (spare_\S+) (\S+) \+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;} $line -> name master status x y orient]} {
    set orient [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90} $orient]
    dict set placed $name [list $master $status $x $y $orient]
  }
}
close $def_file
set groups [lsort [lmap name [dict keys $placed] {
  if {![regexp {^(spare_\d+_\d+)_tie$} $name -> group]} continue
  set group
}]]
expect {[llength $groups] > 0} {the placed DEF holds no spare group}

# Port behind a clock net through buffers alone, or what stops the walk.
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "no driver" : [[$driver getMaster] getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return "no port"
}

# GATES AND TIE CELLS
# Where placement left them, FIRM and dont_touch, inputs on the group's tie net and outputs open.
set held 0
set flops 0
foreach group $groups {
  set low_net [$block findNet ${group}_low]
  expect {$low_net ne "NULL"} {$group has lost its tie net}
  if {$low_net eq "NULL"} continue
  expect {[$low_net isDoNotTouch]} {tie net ${group}_low is not dont_touch}
  dict for {name entry} $placed {
    if {![string match ${group}_* $name]} continue
    lassign $entry master status x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      expect 0 {spare cell $name is gone}
      continue
    }
    expect {[[$inst getMaster] getName] eq $master} {spare cell $name is [[$inst getMaster] getName], not $master}
    if {$master eq "SDFHx1_ASAP7_75t_R"} {
      # The tree builder stops at a flop marked dont_touch, so a spare flop stays free.
      expect {![$inst isDoNotTouch]} {spare flop $name is dont_touch}
      expect {[[$inst findITerm D] getNet] eq $low_net} {spare flop $name has lost its tied D}
      set root [clock_root [[$inst findITerm CLK] getNet]]
      expect {$root eq "core_clk"} {spare flop $name is clocked from $root, not core_clk through buffers}
      incr flops
      continue
    }
    expect {[$inst getPlacementStatus] eq "FIRM"} {spare cell $name is [$inst getPlacementStatus], not FIRM}
    expect {[$inst isDoNotTouch]} {spare cell $name is not dont_touch}
    lassign [$inst getLocation] now_x now_y
    expect {$now_x == $x && $now_y == $y && [$inst getOrient] eq $orient} \
      {spare cell $name moved from $x $y $orient to $now_x $now_y [$inst getOrient]}
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        expect {[$iterm getNet] eq $low_net} {spare cell $name has input $pin off its tie net}
      } elseif {$master ne "TIELOx1_ASAP7_75t_L"} {
        expect {[$iterm getNet] eq "NULL"} {spare cell $name drives [[$iterm getNet] getName] from $pin}
      }
    }
    incr held
  }
}

puts "spare cells: [llength $groups] groups, $held gates and tie cells held, $flops flops free; $checked checks, $misses misses"
if {$misses} {
  exit 1
}
