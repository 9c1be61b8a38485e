# Instance names of a layout, one a line
read_db $::env(DB)
set names [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $names [$inst getName]
}
close $names
