# Shape list of the standard-cell density for draw_picture.py

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/kerala_tnr/final.odb"}]
read_db $db_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Bins of about 20 um that tile the core exactly
set columns [expr {int(round([$core dx] / $dbu / 20.0))}]
set rows [expr {int(round([$core dy] / $dbu / 20.0))}]
set bin_width [expr {[$core dx] / double($columns)}]
set bin_height [expr {[$core dy] / double($rows)}]

proc microns {box} {
  return [format "%.1f %.1f %.1f %.1f" [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

# Adds the area of a box to every bin that it overlaps.
proc spread {name box} {
  upvar $name bins
  set core $::core
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set column0 [expr {max(0, int(($x0 - [$core xMin]) / $::bin_width))}]
  set column1 [expr {min($::columns - 1, int(($x1 - 1 - [$core xMin]) / $::bin_width))}]
  set row0 [expr {max(0, int(($y0 - [$core yMin]) / $::bin_height))}]
  set row1 [expr {min($::rows - 1, int(($y1 - 1 - [$core yMin]) / $::bin_height))}]
  for {set column $column0} {$column <= $column1} {incr column} {
    set left [expr {[$core xMin] + $column * $::bin_width}]
    set dx [expr {min($x1, $left + $::bin_width) - max($x0, $left)}]
    for {set row $row0} {$row <= $row1} {incr row} {
      set bottom [expr {[$core yMin] + $row * $::bin_height}]
      set dy [expr {min($y1, $bottom + $::bin_height) - max($y0, $bottom)}]
      if {$dx > 0 && $dy > 0} {
        set bins($column,$row) [expr {[info exists bins($column,$row)] ? $bins($column,$row) + $dx * $dy : $dx * $dy}]
      }
    }
  }
}

# Cell area
# Fill and decap cells are left out, and so are the pads and the SRAMs.
set cell_area 0.0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  spread cells $box
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
}

# Blocked area
# The placement blockages over the SRAMs and the spine gaps overlap, so they
# are merged before their area is shared out.
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocked_area 0.0
if {[llength $blockages] > 0} {
  foreach box [odb::getRectangles [odb::orSets $blockages]] {
    spread blocked $box
    set blocked_area [expr {$blocked_area + double([$box dx]) * [$box dy]}]
  }
}

# Styles
# Ten steps of 10%, from dark blue for an empty bin to yellow for a full one
set levels {#440154 #482878 #3e4989 #31688e #26828e #1f9e89 #35b779 #6ece58 #b5de2b #fde725}
set margin 40.0
set legend 230.0
set x0 [expr {[$core xMin] / $dbu - $margin}]
set y0 [expr {[$core yMin] / $dbu - $legend}]
set x1 [expr {[$core xMax] / $dbu + $margin}]
set y1 [expr {[$core yMax] / $dbu + $margin}]
set shapes [open $::env(SHAPES) w]
puts $shapes [format "picture 1000 %d %.1f %.1f %.1f %.1f" [expr {int(1000 * ($y1 - $y0) / ($x1 - $x0))}] $x0 $y0 $x1 $y1]
for {set level 0} {$level < 10} {incr level} {
  set color [lindex $levels $level]
  puts $shapes "style level$level $color $color 0 1"
}
puts $shapes "style outline #ffffff #404040 1 1"
puts $shapes "style sram #e8e8e8 #000000 0 2"
puts $shapes "style label #ffffff #ffffff 0 1"

# Bins
# A bin is drawn where at least a quarter of it is open to placement, and its
# density is the cell area over that open area.
set highest 0.0
set bin_area [expr {$bin_width * $bin_height}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set open [expr {$bin_area - ([info exists blocked($column,$row)] ? $blocked($column,$row) : 0.0)}]
    if {$open < 0.25 * $bin_area} continue
    set density [expr {([info exists cells($column,$row)] ? $cells($column,$row) : 0.0) / $open}]
    set highest [expr {max($highest, $density)}]
    set left [expr {([$core xMin] + $column * $bin_width) / $dbu}]
    set bottom [expr {([$core yMin] + $row * $bin_height) / $dbu}]
    puts $shapes [format "box level%d %.2f %.2f %.2f %.2f" [expr {min(9, int($density * 10))}] \
      $left $bottom [expr {$left + $bin_width / $dbu}] [expr {$bottom + $bin_height / $dbu}]]
  }
}

# Core and SRAMs
puts $shapes "box outline [microns $core]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $shapes "box sram [microns [$inst getBBox]]"
  }
}

# Scale below the core
set step 120.0
set x [expr {[$core xMin] / $dbu}]
set y [expr {$y0 + 90}]
for {set level 0} {$level < 10} {incr level} {
  puts $shapes [format "box level%d %.1f %.1f %.1f %.1f" $level [expr {$x + $level * $step}] $y \
    [expr {$x + ($level + 1) * $step}] [expr {$y + 50}]]
}
for {set level 0} {$level <= 10} {incr level} {
  set percent [expr {10 * $level}]
  puts $shapes [format "text label 32 %.1f %.1f %d" [expr {$x + $level * $step - 14 * [string length $percent]}] \
    [expr {$y - 55}] $percent]
}
puts $shapes [format "text label 32 %.1f %.1f %% cell area per %.0f um bin" [expr {$x + 10 * $step + 60}] [expr {$y + 8}] \
  [expr {$bin_width / $dbu}]]
close $shapes

set open_area [expr {double([$core dx]) * [$core dy] - $blocked_area}]
puts [format "density: %d x %d bins of %.1f x %.1f um, %.1f%% of the open core, highest bin %.1f%%" \
  $columns $rows [expr {$bin_width / $dbu}] [expr {$bin_height / $dbu}] \
  [expr {100 * $cell_area / $open_area}] [expr {100 * $highest}]]
