# Shape list of the clock trees for draw_picture.py

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/kerala_tnr/final.odb"}]
read_db $db_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {box} {
  return [format "%.1f %.1f %.1f %.1f" [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

proc point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [format "%.1f %.1f" [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

# Clock nets and their drivers
# The clock nets are those marked CLOCK, as the tree builder and flow/cts.tcl
# leave them. Port nets are left out, so that an input pad has no clock at its
# inputs and starts a tree, and the pad of a forwarded clock is a load.
set drivers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers $net $iterm
    }
  }
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $::drivers [$iterm getNet]]} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Roots
# A tree starts at a driver with no clock at its inputs: a clock pad, or the
# divider's output buffer.
set roots {}
dict for {net driver} $drivers {
  set root 1
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [dict exists $drivers [$iterm getNet]]} {
      set root 0
    }
  }
  if {$root} {
    lappend roots $net
  }
}

# Kind and branch of every net
# The spine runs from the core clock pad to the group gates. The distribution
# runs from a group gate or clock mux down to the taps, and the local trees
# hang below the taps. A group gate or a clock mux starts a branch of its own.
proc kind_of {name} {
  if {[regexp {u_pad_clk_core|^clk_spine} $name]} {
    return spine
  }
  if {[regexp {u_group_gate|u_test_clock.*_mux|u_divider|^clk_(group_root|trunk|band|rib)} $name]} {
    return distribution
  }
  return local
}

proc branch_of {name parent} {
  if {[regexp {u_group_gate([0-9])} $name -> group]} {
    return group$group
  }
  if {[regexp {u_pad_clk_core|^clk_spine} $name]} {
    return spine
  }
  if {[regexp {u_pad_afe_clk|u_afe_mux} $name]} {
    return afe
  }
  if {[regexp {u_divider|u_sdram_mux} $name]} {
    return sdram
  }
  return $parent
}

set branch [dict create]
set kind [dict create]
set queue {}
foreach net $roots {
  set name [[[dict get $drivers $net] getInst] getName]
  dict set branch $net [branch_of $name spine]
  dict set kind $net [kind_of $name]
  lappend queue $net
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set child [clock_output [$iterm getInst]]
    if {$child eq "" || [dict exists $branch $child]} continue
    set name [[$iterm getInst] getName]
    dict set branch $child [branch_of $name [dict get $branch $net]]
    dict set kind $child [kind_of $name]
    lappend queue $child
  }
}

# Styles
# Lines to the registers and SRAMs come first and light, then the local trees
# with their cells, the distribution and the spine, each over the one before.
set colors {
  group0 #1f5fb4 #b4cbe8
  group1 #23913c #b5dfbd
  group2 #e07000 #f7cfa4
  group3 #8a4fbf #d8c4ea
  afe    #0f9fae #a9e1e7
  sdram  #b0306a #ebb5cd
  spine  #000000 #b0b0b0
}
set shapes [open $::env(SHAPES) w]
set die [$block getDieArea]
puts $shapes [format "picture 1000 1000 0 0 %.1f %.1f" [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
puts $shapes "style outline #ffffff #808080 1 1"
puts $shapes "style sram #f4f4f4 #606060 0 1"
foreach {name strong light} $colors {puts $shapes "style sink_$name $light $light 0 1"}
foreach {name strong light} $colors {puts $shapes "style local_$name $strong $strong 0 1"}
foreach {name strong light} $colors {puts $shapes "style buffer_$name $strong $strong 0 1"}
foreach {name strong light} $colors {puts $shapes "style gate_$name $strong #000000 0 1"}
foreach {name strong light} $colors {puts $shapes "style distribution_$name $strong $strong 0 3"}
foreach {name strong light} $colors {puts $shapes "style node_$name $strong #000000 0 1"}
foreach {name strong light} $colors {puts $shapes "style spine_$name $strong $strong 0 4"}
puts $shapes "style label #ffffff #ffffff 0 1"

# Core and SRAMs
set core [$block getCoreArea]
puts $shapes "box outline [microns $core]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $shapes "box sram [microns [$inst getBBox]]"
  }
}

# Lines from each driver to its loads, and a dot on every tree cell
set gates 0
set buffers 0
dict for {net net_branch} $branch {
  set net_kind [dict get $kind $net]
  set driver [dict get $drivers $net]
  set start [point $driver]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set child [clock_output [$iterm getInst]]
    if {$child ne "" && [dict exists $branch $child]} {
      set layer ${net_kind}_$net_branch
    } else {
      set layer sink_$net_branch
    }
    puts $shapes "line $layer $start [point $iterm]"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {$net_kind ne "local" || [regexp {^clk_(tap|gate_tap|mux_root)} [$inst getName]]} {
    puts $shapes "dot node_$net_branch 16 $start"
  } elseif {[$master getName] eq "sg13g2_slgcp_1"} {
    puts $shapes "dot gate_$net_branch 14 $start"
    incr gates
  } elseif {![$master isPad]} {
    puts $shapes "dot buffer_$net_branch 8 $start"
    incr buffers
  }
}

# Legend
# The branches go above the core and the kinds of line below it. A letter of
# the label font is about 0.8 of its size wide.
set top [expr {[$die yMax] / $dbu}]
set x 120.0
foreach {name label} {spine spine group0 "group 0" group1 "group 1" group2 "group 2" group3 "group 3" \
  afe clk_afe sdram clk_sdram} {
  puts $shapes "line distribution_$name $x [expr {$top - 180}] [expr {$x + 80}] [expr {$top - 180}]"
  puts $shapes "text label 32 [expr {$x + 110}] [expr {$top - 195}] $label"
  set x [expr {$x + 200 + 26 * [string length $label]}]
}
set x 120.0
foreach {layer label} {distribution_group0 distribution local_group0 "local tree" sink_group0 "to a register or SRAM" \
  gate_group0 "clock gate" buffer_group0 buffer} {
  switch -glob $layer {
    gate* {puts $shapes "dot $layer 14 [expr {$x + 40}] 180"}
    buffer* {puts $shapes "dot $layer 8 [expr {$x + 40}] 180"}
    default {puts $shapes "line $layer $x 180 [expr {$x + 80}] 180"}
  }
  puts $shapes "text label 32 [expr {$x + 110}] 165 $label"
  set x [expr {$x + 200 + 26 * [string length $label]}]
}
close $shapes

puts "clock trees: [dict size $branch] nets from [llength $roots] roots, $gates clock gates and $buffers buffers in the local trees"
