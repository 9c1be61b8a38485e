# A routed database with one signal wire on TopMetal1, which the floorplan
# check's layer rule must reject (DB=in.odb OUT=out.odb)

read_db $::env(DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]

foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    break
  }
}
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint 1000000 1000000
$encoder addPoint 1020000 1000000
$encoder end
puts "TopMetal1 wire added to [$net getName]"

write_db $::env(OUT)
