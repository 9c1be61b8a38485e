# Clock spine, clock trees and post-tree repair

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/kerala_tnr"}]
read_db $build/3_place.odb
source flow/session.tcl
source $platform/setRC.tcl
read_mode_constraints func
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc pin_list {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins "[string map {\\/ /} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

# Clock muxes
# place.tcl holds the group gates and the divider at the spine's end. The three
# clock muxes join them one row higher. In test mode they take the group
# clocks there, so the AFE and SDRAM registers start level with their group's
# distribution, and in functional mode the AFE clock comes from its pad at the
# west edge through one builder tree.
set gate [sta::sta_to_db_inst [get_cells u_core/u_test_clock/u_group_gate0/u_cell]]
lassign [$gate getLocation] root_x root_y
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $root_y} {
    break
  }
}
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
set upper_orient [expr {[$row getOrient] eq "R0" ? "MX" : "R0"}]
set x $root_x
foreach cell [get_cells {u_core/u_test_clock/u_sdram_mux/u_cell u_core/u_test_clock/u_afe_mux*/u_cell}] {
  set inst [sta::sta_to_db_inst $cell]
  $inst setOrient $upper_orient
  $inst setLocation $x [expr {$root_y + $row_height}]
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth] + 12 * $site_width}]
}
set clock_muxes [lmap cell [get_cells u_core/u_test_clock/u_*_mux*/u_cell] {sta::sta_to_db_inst $cell}]

# Strip rows
# The strips are the four distinct rows of macros, south to north.
set strip_bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend strip_bottoms [microns [[$inst getBBox] yMin]]
    set strip_height [microns [[$inst getMaster] getHeight]]
  }
}
lassign [lsort -real -unique $strip_bottoms] s1_y s2_y
set lane0_middle [expr {($s1_y + $strip_height + $s2_y) / 2}]

# Spine route
# The pad's output climbs into the middle of the south band, runs east along it
# to the core's center line, then north through the gaps of S1 and S2 to the
# roots. A buf_16 stands at each corner and at most 500 um apart, never in a
# strip. The spine keeps the default wire rule: with a double-width,
# double-spacing rule the detailed router left its nets open at the buffer pins
# without reporting a violation, and only the extraction showed it.
set pad_pin [sta::sta_to_db_pin [get_pins u_pad_clk_core/p2c]]
set pad_x [microns [expr {([[$pad_pin getBBox] xMin] + [[$pad_pin getBBox] xMax]) / 2}]]
set south_y [expr {[microns [$core yMin]] + ($s1_y - [microns [$core yMin]]) / 2}]
set end_y [expr {[microns $root_y] - 12.0}]

set east_run [expr {$center_x - $pad_x}]
set east_stages [expr {int(ceil($east_run / 500.0))}]
set points {}
for {set i 0} {$i <= $east_stages} {incr i} {
  lappend points [list [expr {$pad_x + $i * $east_run / $east_stages}] $south_y]
}
lappend points [list $center_x $lane0_middle]

# The last stage is split in two to keep within a fanout of 8. One buffer
# drives the four group gates and the divider, the other the six slot counter
# flops, which the balancing below may delay without moving clk_sdram.
set spine_net [$pad_pin getNet]
set gate_pins {}
set counter_pins {}
foreach iterm [$spine_net getITerms] {
  if {$iterm eq $pad_pin} continue
  if {[string match *noscan_* [[$iterm getInst] getName]]} {
    lappend counter_pins $iterm
  } else {
    lappend gate_pins $iterm
  }
}

set spine_buffers {}
set loads {}
foreach {name pins x} [list gates $gate_pins [expr {$center_x - 6.0}] counter $counter_pins [expr {$center_x + 6.0}]] {
  set buffer [insert_buffer -net [get_nets [$spine_net getName]] -load_pins [pin_list $pins] -buffer_cell sg13g2_buf_16 \
    -location [list $x $end_y] -buffer_name clk_spine_$name -net_name clk_spine_${name}_net]
  lappend spine_buffers [sta::sta_to_db_inst $buffer]
  lappend loads [get_pins [get_full_name $buffer]/A]
}
for {set i [expr {[llength $points] - 1}]} {$i >= 0} {incr i -1} {
  set buffer [insert_buffer -net [get_nets [$spine_net getName]] -load_pins $loads -buffer_cell sg13g2_buf_16 \
    -location [lindex $points $i] -buffer_name clk_spine$i -net_name clk_spine_net$i]
  lappend spine_buffers [sta::sta_to_db_inst $buffer]
  set loads [get_pins [get_full_name $buffer]/A]
}

# The divider takes its clock one stage up the spine, ahead of the gates'
# buffer, so that clk_sdram, which has the divider and its mux on top of a
# tree like the groups', can still be delayed into line with clk_core.
set divider_clock [sta::sta_to_db_pin [get_pins {u_core/u_test_clock/u_divider/toggle_q$_DFF_PN0_/CLK}]]
set gates_input [[lindex $spine_buffers 0] findITerm A]
$divider_clock disconnect
$divider_clock connect [$gates_input getNet]

detailed_placement
foreach inst [concat $spine_buffers $clock_muxes] {
  $inst setPlacementStatus FIRM
}
foreach inst [lreverse $spine_buffers] {
  lassign [$inst getLocation] x y
  puts [format "%-20s at %8.1f %8.1f" [$inst getName] [microns $x] [microns $y]]
}

# Clock gate copies
# A gate whose loads spread over more than 600 um (width plus height) gets a
# copy for each part of them, found by halving the loads across their longer
# side. Each copy takes the gate's enable, test enable and clock, and the next
# step places it with its own part. A lane's 268 line-parameter registers sit
# beside their users across 1.9 mm, and a single gate for them reached its far
# registers 1 ns after its own output.
proc load_spread {iterms} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc load_parts {iterms} {
  if {[llength $iterms] <= 8 || [load_spread $iterms] <= 600 * $::dbu} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [[$iterm getInst] getLocation] $index] $iterm}]
  set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $ordered] / 2}]
  return [concat [load_parts [lrange $ordered 0 [expr {$half - 1}]]] [load_parts [lrange $ordered $half end]]]
}

set group_gates [lmap cell [get_cells u_core/u_test_clock/u_group_gate*/u_cell] {sta::sta_to_db_inst $cell}]
set gate_copies 0
set copied_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || $inst in $group_gates} continue
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set parts [load_parts [lsearch -all -inline -not -exact [$net getITerms] $output]]
  if {[llength $parts] < 2} continue
  incr copied_gates
  foreach part [lrange $parts 1 end] {
    incr gate_copies
    set copy [odb::dbInst_create $block [$inst getMaster] clk_gate_copy$gate_copies]
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    foreach pin {GATE SCE CLK} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block clk_gate_copy_net$gate_copies]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $copy_net
    }
  }
}
puts "Clock gate copies: $gate_copies for $copied_gates gates"

# Clock gates beside their registers
# Each inferred or RTL clock gate moves next to the register nearest the middle
# of the pins that it drives, so that its weak output sees only the short wire
# to its own tree's root. The middle itself can fall inside a strip, with the
# gate then legalized to the far side of it. The group gates stay at the
# spine's end and get a buffer right beside them instead.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || $inst in $group_gates} continue
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 0} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [$load getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle_x [expr {$sum_x / [llength $loads]}]
  set middle_y [expr {$sum_y / [llength $loads]}]
  set nearest ""
  set best Inf
  foreach load $loads {
    if {[$load isBlock]} continue
    lassign [$load getLocation] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $load
    }
  }
  if {$nearest ne ""} {
    $inst setLocation {*}[$nearest getLocation]
  }
}

# Clock regions
# The five bands between and beyond the strips, each cut into four columns, are
# the clock regions. A cell beside a strip's end belongs to the nearer band.
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set strip_rows [lsort -real -unique $strip_bottoms]
set bands {}
set lower $core_y0
foreach bottom $strip_rows {
  lappend bands [list $lower $bottom]
  set lower [expr {$bottom + $strip_height}]
}
lappend bands [list $lower $core_y1]
set columns 4
set column_width [expr {($core_x1 - $core_x0) / $columns}]

proc band_of {y} {
  set best 0
  set nearest Inf
  set index 0
  foreach band $::bands {
    lassign $band low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $index
    }
    incr index
  }
  return $best
}

# Trunk points along the spine's line avoid the strips and their gaps.
proc off_strips {y} {
  foreach bottom $::strip_rows {
    set top [expr {$bottom + $::strip_height}]
    if {$y > $bottom - 15 && $y < $top + 15} {
      return [expr {$y - $bottom < $top - $y ? $bottom - 15 : $top + 15}]
    }
  }
  return $y
}

# Group distribution
# Each group gate drives a root buffer beside it. The root drives one band
# driver on the spine's line for each band that holds the group's registers,
# and each band driver drives the taps of its band. In each column of a band
# one tap at the middle of the group's register and SRAM clock pins there
# takes a builder tree. The clock gates of the column hang on gate taps
# directly, up to 8 to a tap, because nine in ten registers are gated and the
# builder's two levels above the gates would make every gated register that
# much later. Segments over 600 um get repeaters, on the spine's line through
# the strip gaps and along the band's middle. The trunk and gate-tap cells are
# buf_16 and the register taps buf_8, which is not in the builder's list, so
# that the builder grows trees below the register taps only. The taps'
# arrivals are then matched by the latency balancing below, which delays an
# early tap's whole region.
set repeater_span 600.0
set tap_nets {}
set group_roots {}

proc trunk_buffer {net loads location name {cell sg13g2_buf_16}} {
  set buffer [insert_buffer -net [get_nets [string map {\\/ /} [$net getName]]] -load_pins [pin_list $loads] \
    -buffer_cell $cell -location $location -buffer_name $name -net_name ${name}_net]
  set inst [sta::sta_to_db_inst $buffer]
  [[$inst findITerm X] getNet] setSigType CLOCK
  return $inst
}

proc repeat_segment {net driver_point load_iterm load_point name} {
  lassign $driver_point x0 y0
  lassign $load_point x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {int(ceil($length / $::repeater_span)) - 1}]
  set loads [list $load_iterm]
  for {set i $stages} {$i >= 1} {incr i -1} {
    set along [expr {$i * $length / ($stages + 1)}]
    set rise [expr {abs($y1 - $y0)}]
    if {$along <= $rise} {
      set point [list $x0 [off_strips [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]]
    } else {
      set point [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}] $y1]
    }
    set inst [trunk_buffer $net $loads $point $name]
    set loads [list [$inst findITerm A]]
  }
}

# Taps of one clock net in each region that holds its clock pins, and the
# trunk from a root buffer at root_point to them. With band drivers, each band
# has one on the line x = lane_x. Without, the root drives the taps' ribs
# itself, one stage less, which a clock mux's tree uses to make up for the mux.
# Such a root takes at most 8 taps, and more taps get more roots side by side.
proc distribute {net root_point lane_x suffix root_name band_drivers} {
  set regions [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set band [band_of [microns $y]]
    set column [expr {min($::columns - 1, int(([microns $x] - $::core_x0) / $::column_width))}]
    dict lappend regions [list $band $column] $iterm
  }

  set band_taps [dict create]
  dict for {region iterms} $regions {
    lassign $region band column
    set sum_x 0.0
    set sum_y 0.0
    set gates {}
    set others {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + [microns $x]}]
      set sum_y [expr {$sum_y + [microns $y]}]
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $iterm
      } else {
        lappend others $iterm
      }
    }
    lassign [lindex $::bands $band] low high
    set tap_x [expr {$sum_x / [llength $iterms]}]
    set tap_y [expr {min($high - 10, max($low + 10, $sum_y / [llength $iterms]))}]
    if {[llength $others] > 0} {
      set tap [trunk_buffer $net $others [list $tap_x $tap_y] clk_tap$suffix sg13g2_buf_8]
      lappend ::tap_nets [[$tap findITerm X] getNet]
      dict lappend band_taps $band [list $tap $tap_x $tap_y]
    }

    # Gate taps drive up to 8 gates each, in strips 150 um wide
    set keyed {}
    foreach iterm $gates {
      lassign [[$iterm getInst] getLocation] x y
      lappend keyed [list [expr {int([microns $x] / 150)}] $y $iterm]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    set chunks [expr {int(ceil([llength $ordered] / 8.0))}]
    for {set chunk 0} {$chunk < $chunks} {incr chunk} {
      set members [lrange $ordered [expr {$chunk * [llength $ordered] / $chunks}] [expr {($chunk + 1) * [llength $ordered] / $chunks - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + [microns $x]}]
        set sum_y [expr {$sum_y + [microns $y]}]
      }
      set gate_x [expr {$sum_x / [llength $members]}]
      set gate_y [expr {min($high - 10, max($low + 10, $sum_y / [llength $members]))}]
      set tap [trunk_buffer $net $members [list $gate_x $gate_y] clk_gate_tap$suffix]
      dict lappend band_taps $band [list $tap $gate_x $gate_y]
    }
  }

  set taps [concat {*}[dict values $band_taps]]
  if {!$band_drivers} {
    set roots [expr {int(ceil([llength $taps] / 8.0))}]
    for {set index 0} {$index < $roots} {incr index} {
      set share [lrange $taps [expr {$index * [llength $taps] / $roots}] [expr {($index + 1) * [llength $taps] / $roots - 1}]]
      set root [trunk_buffer $net [lmap tap $share {[lindex $tap 0] findITerm A}] $root_point $root_name]
      set root_net [[$root findITerm X] getNet]
      foreach tap $share {
        lassign $tap tap_inst tap_x tap_y
        repeat_segment $root_net $root_point [$tap_inst findITerm A] [list $tap_x $tap_y] clk_rib$suffix
      }
    }
    puts [format "%s: %d taps on %d roots, no band drivers" $root_name [llength $taps] $roots]
    return $root
  }

  set drivers {}
  dict for {band taps} $band_taps {
    lassign [lindex $::bands $band] low high
    set band_point [list $lane_x [expr {($low + $high) / 2}]]
    set driver [trunk_buffer $net [lmap tap $taps {[lindex $tap 0] findITerm A}] $band_point clk_band$suffix]
    set driver_net [[$driver findITerm X] getNet]
    foreach tap $taps {
      lassign $tap tap_inst tap_x tap_y
      repeat_segment $driver_net $band_point [$tap_inst findITerm A] [list $tap_x $tap_y] clk_rib$suffix
    }
    lappend drivers [list $driver $band_point]
  }

  set root [trunk_buffer $net [lmap driver $drivers {[lindex $driver 0] findITerm A}] $root_point $root_name]
  set root_net [[$root findITerm X] getNet]
  foreach driver $drivers {
    lassign $driver driver_inst band_point
    repeat_segment $root_net $root_point [$driver_inst findITerm A] $band_point clk_trunk$suffix
  }
  puts [format "%s: %d taps in %d bands" $root_name [llength [concat {*}[dict values $band_taps]]] [dict size $band_taps]]
  return $root
}

# The clock muxes' test inputs leave the group nets until the groups are built.
set test_inputs {u_afe_mux0 1 u_afe_mux1 2 u_sdram_mux 2}
foreach {mux group} $test_inputs {
  [sta::sta_to_db_pin [get_pins u_core/u_test_clock/$mux/u_cell/A1]] disconnect
}
foreach inst $group_gates {
  set group [string index [regsub {.*u_group_gate} [$inst getName] ""] 0]
  lassign [$inst getLocation] gate_x gate_y
  set gate_point [list [microns $gate_x] [microns [expr {$gate_y - $row_height}]]]
  set root [distribute [[$inst findITerm GCLK] getNet] $gate_point [expr {$center_x - 30 + 12 * $group}] $group \
    clk_group_root$group 1]
  dict set group_roots $group [[$root findITerm X] getNet]
}
detailed_placement

# Test clock inputs
# In test mode each clock mux takes its group clock straight from the group
# gate's output, ahead of the group's root buffer, because the mux stands in
# for that buffer on the way to its registers.
foreach {mux group} $test_inputs {
  set gate [sta::sta_to_db_inst [get_cells u_core/u_test_clock/u_group_gate$group/u_cell]]
  [sta::sta_to_db_pin [get_pins u_core/u_test_clock/$mux/u_cell/A1]] connect [[$gate findITerm GCLK] getNet]
}

# Mux trees
# Each clock mux drives a root buffer beside it and a distribution of its own
# to the regions of its registers, the forwarded clock's pad included. Its
# root drives the taps without band drivers, so that in test mode the mux
# takes the place of the band driver that the group's own registers pass.
set suffix 4
foreach inst $clock_muxes {
  lassign [$inst getLocation] x y
  distribute [[$inst findITerm X] getNet] [list [microns $x] [microns [expr {$y + $row_height}]]] \
    [expr {$center_x - 30 + 12 * $suffix}] $suffix clk_mux_root$suffix 0
  incr suffix
}
detailed_placement

# The builder places its own root at the middle of a net's sinks and would
# take an unfixed driver with it, so the distribution and the mux roots are
# fixed where they stand.
foreach inst [$block getInsts] {
  if {[regexp {^clk_(group_root|trunk|band|rib|tap|gate_tap|mux_root)\d} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Gate trees
# Every clock gate other than the group gates stands at the middle of its
# registers and gets a tree of two levels of its own: leaf buffers at the
# middle of clusters of at most 8 registers, and root buffers beside the gate
# that drive at most 8 leaves each. The clusters come from halving the
# registers across their longer side until at most 8 are left within 150 um,
# so that no register is far from its leaf. The builder
# gave the larger gates up to six levels with nodes of 16 to 32 loads, which
# set the latest registers of the chip. A gate's weak output then sees only
# the short wires to its roots. A gate that needs more than two roots drives
# one buf_16 beside it that drives the roots, because four buf_16 inputs on
# its output cost 0.47 ns at the slow corner, against 0.22 ns for one.
proc clusters {iterms} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] == 1 || ([llength $iterms] <= 8 && $width + $height <= 150 * $::dbu)} {
    return [list $iterms]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [[$iterm getInst] getLocation] $index] $iterm}]
  set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $ordered] / 2}]
  return [concat [clusters [lrange $ordered 0 [expr {$half - 1}]]] [clusters [lrange $ordered $half end]]]
}

proc middle {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [microns [expr {$sum_x / [llength $iterms]}]] [microns [expr {$sum_y / [llength $iterms]}]]]
}

set gate_trees 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || $inst in $group_gates} continue
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set sinks [lsearch -all -inline -not -exact [$net getITerms] $output]
  if {[llength $sinks] == 0} continue
  set leaves {}
  foreach cluster [clusters $sinks] {
    set leaf [trunk_buffer $net $cluster [middle $cluster] clk_leaf sg13g2_buf_8]
    lappend leaves [$leaf findITerm A]
  }
  lassign [$inst getLocation] gate_x gate_y
  set roots {}
  foreach group [clusters $leaves] {
    set root [trunk_buffer $net $group [list [microns $gate_x] [microns $gate_y]] clk_gate_root]
    lappend roots [$root findITerm A]
  }
  if {[llength $roots] > 2} {
    trunk_buffer $net $roots [list [microns $gate_x] [microns $gate_y]] clk_gate_root
  }
  incr gate_trees
}
puts "Gate trees: $gate_trees"
detailed_placement

# Local trees
# The builder grows a tree below each register tap and below the AFE clock
# pad, and leaves the spine, the distribution and the gate trees as they are.
# The kit's fanout limit of 8 holds on clock nets too. The dummy loads are
# left out because the builder does not find their master in this kit.
set local_nets [lmap net $tap_nets {$net getName}]
lappend local_nets [[[sta::sta_to_db_pin [get_pins u_pad_afe_clk/p2c]] getNet] getName]
puts "Local trees: [llength $local_nets] nets"
clock_tree_synthesis -clk_nets [join $local_nets] \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 -apply_ndr none -dont_use_dummy_load -repair_clock_nets

# Far registers
# The builder can leave a register on a leaf buffer far away from it, and the
# long wire's slew at its clock pin then breaks the limit. Registers more than
# 250 um from their leaf buffer get a buffer of their own among them, one for
# each cluster of 60 um.
set far_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || $iterm eq $divider_clock} continue
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 250 * $dbu} {
      lappend far [list $x $y $iterm]
    }
  }
  while {[llength $far] > 0} {
    lassign [lindex $far 0] seed_x seed_y
    set cluster {}
    set rest {}
    foreach item $far {
      lassign $item x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= 60 * $dbu} {
        lappend cluster $item
      } else {
        lappend rest $item
      }
    }
    set far $rest
    set sum_x 0.0
    set sum_y 0.0
    foreach item $cluster {
      set sum_x [expr {$sum_x + [lindex $item 0]}]
      set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    set buffer [insert_buffer -load_pins [pin_list [lmap item $cluster {lindex $item 2}]] -buffer_cell sg13g2_buf_8 \
      -location [list [microns [expr {$sum_x / [llength $cluster]}]] [microns [expr {$sum_y / [llength $cluster]}]]] \
      -buffer_name clk_far -net_name clk_far_net]
    [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
    incr far_buffers
  }
}
puts "Far registers: $far_buffers buffers"

# Clock-net fanout
# The builder leaves up to 32 loads on some nodes of a gated tree, and a
# far-register buffer can take more, against the kit's fanout limit of 8.
# The loads of such a net are cut into groups of at most 8, nearest first
# along the rows. A buffer that drives them is copied, one copy beside it for
# each further group with its input on the same net, so that the branch keeps
# its depth and each copy drives a lighter load. The copies stand beside the
# original because its driver can be a clock gate, whose weak output must see
# a short wire. A net that a gate or a mux drives gets a buf_8 at the middle
# of each group instead. The passes repeat because a
# copy adds a load to the net above. All this comes ahead of the balancing, so
# that no later stage changes a balanced branch.
proc tree_nets {roots} {
  set nets {}
  set seen [dict create]
  while {[llength $roots] > 0} {
    set roots [lassign $roots net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A A0 A1 CLK}} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf_|dlygate|slgcp|mux2)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend roots [$output getNet]
        }
      }
    }
  }
  return $nets
}

set copies 0
set clock_roots [list [$pad_pin getNet] [[sta::sta_to_db_pin [get_pins u_pad_afe_clk/p2c]] getNet] \
  [[sta::sta_to_db_pin [get_pins u_core/u_test_clock/u_sdram_mux/u_cell/A0]] getNet]]
for {set pass 0} {$pass < 6} {incr pass} {
  set split 0
  foreach net [tree_nets $clock_roots] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= 8} continue
    set keyed {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend keyed [list [expr {$y / (20 * $dbu)}] $x $iterm]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    set groups [expr {int(ceil([llength $ordered] / 8.0))}]
    set driver_inst [$driver getInst]
    set copy [string match sg13g2_buf_* [[$driver_inst getMaster] getName]]
    for {set group [expr {$copy ? 1 : 0}]} {$group < $groups} {incr group} {
      set members [lrange $ordered [expr {$group * [llength $ordered] / $groups}] [expr {($group + 1) * [llength $ordered] / $groups - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set middle_x [expr {int($sum_x / [llength $members])}]
      set middle_y [expr {int($sum_y / [llength $members])}]
      if {$copy} {
        incr copies
        set inst [odb::dbInst_create $block [$driver_inst getMaster] clk_copy$copies]
        $inst setLocation {*}[$driver_inst getLocation]
        $inst setPlacementStatus PLACED
        set copy_net [odb::dbNet_create $block clk_copy_net$copies]
        $copy_net setSigType CLOCK
        [$inst findITerm A] connect [[$driver_inst findITerm A] getNet]
        [$inst findITerm X] connect $copy_net
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $copy_net
        }
      } else {
        set buffer [insert_buffer -load_pins [pin_list $members] -buffer_cell sg13g2_buf_8 \
          -location [list [microns $middle_x] [microns $middle_y]] -buffer_name clk_split -net_name clk_split_net]
        [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
      }
    }
    incr split
  }
  puts "Clock nets over fanout 8, pass $pass: $split, $copies buffer copies so far"
  if {$split == 0} break
}

estimate_parasitics -placement
detailed_placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency balancing
# The builder balances each tree on its own, so registers behind a clock gate
# come out later than their ungated neighbours, the SRAMs sit on the group
# roots and the slot counter flops right at the spine's end. Every branch whose
# latest register is more than 0.2 ns ahead of its domain's latest gets a chain
# of delay cells at its driver's input, so that the whole branch moves
# together, and so does an early SRAM clock pin on its own, through buffers
# only, because a delay cell's weak output is slow into the SRAM's clock pin.
# The passes repeat because a delayed branch can still hold early parts.
# A branch within the smallest step (a buf_2) of the target is left as it is,
# and the search goes on below it.
set ::balance_step 0.08

proc sta_pin {iterm} {
  return [get_pins "[string map {\\/ /} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  if {$iterm eq $::divider_clock || ($::skip_counter && [string match *noscan_* [$inst getName]])} {
    return 0
  }
  set master [[$inst getMaster] getName]
  return [expr {([$inst isBlock] || [string match sg13g2_*df* $master]) && [string match *CLK [[$iterm getMTerm] getName]]}]
}

proc is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf_|slgcp|dlygate)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc latest_below {net} {
  if {[dict exists $::branch_latest $net]} {
    return [dict get $::branch_latest $net]
  }
  set value -1.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register_clock $iterm]} {
      set arrival [get_property [sta_pin $iterm] arrival_max_rise]
      if {[string is double -strict $arrival]} {
        set value [expr {max($value, $arrival)}]
      }
    } elseif {[is_tree_cell $inst] && [output_net $inst] ne "NULL"} {
      set value [expr {max($value, [latest_below [output_net $inst]])}]
    }
  }
  dict set ::branch_latest $net $value
  return $value
}

proc delay_input {iterm needed} {
  set pin [sta_pin $iterm]
  lassign [[$iterm getInst] getLocation] x y
  set start [get_property $pin arrival_max_rise]
  set added 0.0
  set cells 0
  set block_pin [[$iterm getInst] isBlock]
  while {$needed - $added > $::balance_step && $cells < 12} {
    set cell [expr {$block_pin ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
    foreach {candidate nominal} {sg13g2_dlygate4sd3_1 0.75 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd1_1 0.3} {
      if {!$block_pin && $needed - $added >= $nominal} {
        set cell $candidate
        break
      }
    }
    insert_buffer -load_pins $pin -buffer_cell $cell -location [list [microns $x] [microns $y]] \
      -buffer_name clk_balance -net_name clk_balance_net
    set added [expr {[get_property $pin arrival_max_rise] - $start}]
    incr cells
  }
  incr ::balance_cells $cells
}

proc balance_below {net target} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register_clock $iterm]} {
      if {[$inst isBlock]} {
        set shortfall [expr {$target - [get_property [sta_pin $iterm] arrival_max_rise]}]
        if {$shortfall > $::balance_step} {
          delay_input $iterm $shortfall
        }
      }
      continue
    }
    if {![is_tree_cell $inst] || [output_net $inst] eq "NULL"} continue
    set latest [latest_below [output_net $inst]]
    if {$latest < 0} continue
    if {$target - $latest > $::balance_step} {
      delay_input $iterm [expr {$target - $latest}]
    } else {
      balance_below [output_net $inst] $target
    }
  }
}

set domain_roots [dict create \
  clk_core [list [$pad_pin getNet]] \
  clk_afe [lmap pin [get_pins {u_core/u_test_clock/u_afe_mux*/u_cell/X}] {[sta::sta_to_db_pin $pin] getNet}] \
  clk_sdram [list [[sta::sta_to_db_pin [get_pins u_core/u_test_clock/u_sdram_mux/u_cell/X]] getNet]]]
# The test clock counter is a branch of six flip-flops at the spine's end. It
# is delayed last, against the final latest register, because the latest
# moves while the passes run.
# In test mode an AFE clock mux passes its group's clock, which reaches the
# mux later than the AFE clock by the offset below. Each AFE tree is therefore
# balanced up to the latest clk_core register less its offset, so that its
# registers land in the group's window in shift and still meet their own
# domain's limits in the functional mode.
set ::skip_counter 1
dict for {clock nets} $domain_roots {
  for {set pass 0} {$pass < 4} {incr pass} {
    set ::balance_cells 0
    set ::branch_latest [dict create]
    set latest [tcl::mathfunc::max {*}[lmap net $nets {latest_below $net}]]
    foreach net $nets {
      set target $latest
      if {$clock eq "clk_afe"} {
        set mux [[$net getFirstOutput] getInst]
        set offset [expr {[get_property [sta_pin [$mux findITerm A1]] arrival_max_rise]
          - [get_property [sta_pin [$mux findITerm A0]] arrival_max_rise]}]
        set target [expr {max($latest, $core_latest - $offset)}]
        puts [format "%s: test clock %.3f ns after the AFE clock, target %.3f ns" [$mux getName] $offset $target]
      }
      balance_below $net [expr {$target - 0.2}]
    }
    puts [format "%s pass %d: latest register at %.3f ns, %d delay cells" $clock $pass $latest $::balance_cells]
    if {$clock eq "clk_core"} {
      set core_latest $latest
    }
    if {$::balance_cells == 0} break
  }
}

set ::skip_counter 0
set ::branch_latest [dict create]
set ::balance_cells 0
set counter_input [[lindex $spine_buffers 1] findITerm A]
set counter_latest [latest_below [[[lindex $spine_buffers 1] findITerm X] getNet]]
set ::skip_counter 1
set ::branch_latest [dict create]
set core_latest [latest_below [$pad_pin getNet]]
if {$core_latest - 0.1 - $counter_latest > $::balance_step} {
  delay_input $counter_input [expr {$core_latest - 0.1 - $counter_latest}]
}
puts [format "test clock counter at %.3f ns against clk_core at %.3f ns, %d delay cells" $counter_latest $core_latest $::balance_cells]

# SDRAM clock against the core clock
# Every path between clk_core and clk_sdram is synchronous, so the latest
# clk_sdram register should land with the latest clk_core register. The divider
# register is a node of the clk_sdram tree, not a sink of clk_core, so its own
# clock pin takes the difference.
set ::branch_latest [dict create]
set core_latest [latest_below [$pad_pin getNet]]
set sdram_latest [latest_below [lindex [dict get $domain_roots clk_sdram] 0]]
set ::balance_cells 0
if {$core_latest - $sdram_latest > $::balance_step} {
  delay_input [sta::sta_to_db_pin [get_pins {u_core/u_test_clock/u_divider/toggle_q$_DFF_PN0_/CLK}]] [expr {$core_latest - $sdram_latest}]
}
puts [format "clk_sdram latest register at %.3f ns against clk_core at %.3f ns, %d cells at the divider" \
  $sdram_latest $core_latest $::balance_cells]

# In test mode the SDRAM mux passes group 2's clock, which reaches it ahead of
# the divided clock, so its test input is delayed by the difference and the
# SDRAM registers land in the group as they land with clk_core in the
# functional mode.
set mux [sta::sta_to_db_inst [get_cells u_core/u_test_clock/u_sdram_mux/u_cell]]
set lead [expr {[get_property [sta_pin [$mux findITerm A0]] arrival_max_rise]
  - [get_property [sta_pin [$mux findITerm A1]] arrival_max_rise]}]
set ::balance_cells 0
if {$lead > $::balance_step} {
  delay_input [$mux findITerm A1] $lead
}
puts [format "SDRAM mux test input %.3f ns ahead of the divided clock, %d delay cells" $lead $::balance_cells]
detailed_placement
estimate_parasitics -placement

# Setup and hold repair at both corners
# The hold margin of 30 ps covers the step from the placement estimate to the
# extracted layout.
exclude_forwarded_ports
repair_timing -setup -setup_margin 0.05 -max_passes 200
repair_timing -hold -hold_margin 0.03
global_connect
detailed_placement
check_placement -verbose

write_db $build/4_cts.odb
