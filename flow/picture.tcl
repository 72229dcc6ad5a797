foreach lef [concat $env(TECH_LEF) $env(STD_LEF_FILES) $env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# CLOCK VIEW
# Only the trunk and H-tree keep their wires, so that macros, cells and the clock structure show
# apart. The picture is taken from a scratch copy in memory; nothing is written back.
if {$env(PICTURE_VIEW) eq "clock"} {
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# PICTURE
# Supply wires and reserved-track blockages are hidden, so macros, cells and pins show.
save_image -resolution $env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} -display_option {Tracks/Pref false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Blockages false} $env(PICTURE)
