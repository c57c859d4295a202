# ECO rounds on a placed database

# Run the edits of a file, then legalize only the cells that they added or resized
proc eco_round {edits} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set before [$inst getName] [[$inst getMaster] getName]
    }
  }
  source $edits
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set free [llength [lsearch -all [lmap inst [$block getInsts] {$inst getPlacementStatus}] PLACED]]
  puts "eco: $free cells free to move, [llength $locked] held"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
