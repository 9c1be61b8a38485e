# A database with one antenna diode of the pin band moved into the empty row
# between the band and its SRAM's pin edge, which the floorplan check's
# keep-out rule must reject (DB=in.odb OUT=out.odb)

read_db $::env(DB)
set block [ord::get_db_block]
set row_height 3780

foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" || ![string match ANTENNA_macro_* [$inst getName]]} continue
  set box [$inst getBBox]
  # The band's row nearest the SRAM: the next row toward the macro is empty.
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set sram_box [$sram getBBox]
    if {[$box xMin] < [$sram_box xMin] || [$box xMax] > [$sram_box xMax]} continue
    if {[$sram getOrient] in {MX R180}} {
      set gap_y [expr {[$box yMin] - $row_height}]
      set fits [expr {$gap_y >= [$sram_box yMax] && $gap_y < [$sram_box yMax] + $row_height}]
    } else {
      set gap_y [expr {[$box yMin] + $row_height}]
      set fits [expr {$gap_y + $row_height <= [$sram_box yMin] && $gap_y + 2 * $row_height > [$sram_box yMin]}]
    }
    if {$fits} {
      $inst setPlacementStatus PLACED
      $inst setLocation [$box xMin] $gap_y
      puts "[$inst getName] moved into the empty row at y [expr {$gap_y / 1000.0}] um beside [$sram getName]"
      write_db $::env(OUT)
      exit
    }
  }
}
error "no diode in the band's row nearest an SRAM"
