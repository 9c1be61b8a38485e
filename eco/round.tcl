# A release 1.1 repair round on the ECO's layout, with the start placement held
# The rounds may resize a cell where they repair, and legalization then moves
# a grown cell. Here each cell of the release 1.1 layout that a round resized
# gets its start size back before legalization, and every start cell is
# locked through it, so that the round only adds cells and no start cell
# moves. Holding the start cells dont_touch instead stops buffering in front
# of them (RSZ-3006).
set start_names [dict create]
foreach name [split [read [open $::env(START_CELLS)]] \n] {
  dict set start_names $name 1
}

rename read_db flow_read_db
proc read_db {args} {
  flow_read_db {*}$args
  set ::start_masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_names [$inst getName]]} {
      dict set ::start_masters [$inst getName] [[$inst getMaster] getName]
    }
  }
}

rename detailed_placement flow_detailed_placement
proc detailed_placement {args} {
  set restored 0
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_masters $name]} continue
    set master [dict get $::start_masters $name]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  puts "ECO round: $restored start cells given their start size back"
  flow_detailed_placement {*}$args
  foreach item $held {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
}

rename write_db flow_write_db
proc write_db {args} {
  puts "ECO round: timing as the round leaves it"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  flow_write_db {*}$args
}

source $::env(ROUND)
