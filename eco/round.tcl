# A release 1.1 repair round on the ECO's layout, with the start cells held
# The rounds resize cells where they repair. Every cell of the release 1.1
# layout but its fill is set dont_touch as the round reads the database, so
# that the round can only add cells and the start placement stays, and the
# flags that it set are cleared again before the database is written.
set start_names [dict create]
foreach name [split [read [open $::env(START_CELLS)]] \n] {
  dict set start_names $name 1
}

rename read_db flow_read_db
proc read_db {args} {
  flow_read_db {*}$args
  set ::held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_names $name] && ![string match FILLER_* $name] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::held $inst
    }
  }
  puts "ECO round: [llength $::held] start cells held"
}

rename write_db flow_write_db
proc write_db {args} {
  foreach inst $::held {
    $inst setDoNotTouch 0
  }
  flow_write_db {*}$args
}

source $::env(ROUND)
