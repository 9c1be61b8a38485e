# Area of the hold repair cells against the standard cell area

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/kerala_tnr/final.odb"}]
# repair_timing -hold names the buffers that it adds hold1, hold2 and so on.
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : {^hold\d+$}}]

# The specification's limit, in percent of the cell area
set limit 8.0

if {![file exists $db_file]} {
  puts "HOLD BUFFERS FAIL: $db_file is missing"
  exit 1
}

read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Standard cells
# Fill, decap and antenna cells and the pad ring are not logic area.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isCore] || [regexp {^sg13g2_(fill|decap|antenna)} $name]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
    dict incr masters $name
  }
}
if {$cell_area == 0.0} {
  puts "HOLD BUFFERS FAIL: no standard cells in $db_file"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts "database $db_file, hold cells named as $pattern"
puts [format "%d hold cells, %.0f um2 of %.0f um2 of standard cells" $hold_cells $hold_area $cell_area]
dict for {name count} $masters {
  puts [format "  %-24s %d" $name $count]
}
puts "FIGURE hold_buffer_area_pct [format %.2f $share]"
if {$share >= $limit} {
  puts [format "HOLD BUFFERS FAIL: %.2f%% of the cell area, limit %.0f%%" $share $limit]
  exit 1
}
puts [format "HOLD BUFFERS PASS: %.2f%% of the cell area, limit %.0f%%" $share $limit]
