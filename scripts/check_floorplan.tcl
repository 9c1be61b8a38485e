# Placed kerala_tnr held to its floorplan and scan targets

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/kerala_tnr/3_place.odb"}]
read_db $db_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

# Die and core
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$die dx] != [$die dy]} {
  fail "die is [um [$die dx]] x [um [$die dy]] um, not square"
} else {
  pass "die [um [$die dx]] um square, core [format %.1f [um [$core dx]]] x [format %.1f [um [$core dy]]] um"
}

# Utilization
# Standard cells over the core less the SRAMs and their 40 um halos. The die was
# sized at 52% for the frozen netlist. The registers that release 1.3 adds (the
# line-parameter copies of both lanes, 37,200 um2 at placement) raise that by
# 1.5 points on the same outline, and release 1.4's frame hand-over (42
# registers and their logic, with the remapping that came with them, 8,200 um2)
# by 0.3 more, and release 1.5's second set at each stage behind the line memory
# (the set selects and the frame parity of every sample, 10,000 um2) by 0.4
# more, so a placement is held at 54.2%. The buffers that placement, the
# clock tree and timing repair add, and the antenna diodes, are not counted, the
# same as when the die was sized.
set utilization_limit 54.2
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    set sram_area [expr {$sram_area + ([um [$master getWidth]] + 80) * ([um [$master getHeight]] + 80)}]
  } elseif {[$master isCore] && ![regexp {^sg13g2_(fill|decap)} [$master getName]]
      && ![regexp {^(place|rebuffer|fanout|split|wire|max_length|max_cap|load_slew|hold|clk_\w*|clkbuf_\w*|ANTENNA_\w*)\d*$} [$inst getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $cell_area / ($core_area - $sram_area)}]

# The rule holds the netlist as placed. Once the clock tree is built, the cells
# that the tree, hold repair and the output delay chains add raise the figure,
# which is then reported and not held to the limit.
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clk_spine* [$inst getName]]} {
    set tree_built 1
    break
  }
}
if {$tree_built} {
  puts [format "info utilization %.1f%% after SRAM halos on this layout (%.0f um2 of cells), the %.1f%% rule applies at placement" $utilization $cell_area $utilization_limit]
} elseif {$utilization > $utilization_limit} {
  fail [format "utilization %.1f%% after SRAM halos, over %.1f%%" $utilization $utilization_limit]
} else {
  pass [format "utilization %.1f%% after SRAM halos (%.0f um2 of cells)" $utilization $cell_area]
}

# Placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances unplaced"
} else {
  pass "every instance placed"
}

# SRAMs
# Inside the core, on the 5 nm grid, fixed, overlapping nothing.
if {[llength $srams] != 10} {
  fail "[llength $srams] SRAMs, not 10"
}
set illegal 0
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] leaves the core"
    incr illegal
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    fail "[$inst getName] is off the manufacturing grid"
    incr illegal
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed"
    incr illegal
  }
  foreach other $srams {
    set box_b [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$box_b xMin] && [$box_b xMax] > [$box xMin] \
        && [$box yMax] > [$box_b yMin] && [$box_b yMax] > [$box yMin]} {
      fail "[$inst getName] overlaps [$other getName]"
      incr illegal
    }
  }
}
if {$illegal == 0} {
  pass "10 SRAMs legal"
}

# Macro orientation
# A macro's pins lie on its bottom edge (R0). They must face the cells that they
# connect to, so the center of those cells must lie on the pin side.
foreach inst $srams {
  set box [$inst getBBox]
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      set sum_y [expr {$sum_y + ([[$neighbour getBBox] yMin] + [[$neighbour getBBox] yMax]) / 2.0}]
      incr count
    }
  }
  set logic_above [expr {$count > 0 && $sum_y / $count > ([$box yMin] + [$box yMax]) / 2.0}]
  set pins_up [expr {[$inst getOrient] in {MX R180}}]
  if {$count == 0} {
    fail "[$inst getName] connects to nothing"
  } elseif {$logic_above != $pins_up} {
    fail "[$inst getName] ([$inst getOrient]) turns its pins away from its logic"
  } else {
    pass "[$inst getName] [$inst getOrient], pins toward its logic"
  }
}

# Channels and spine gaps
# Pin edges that face each other keep 80 um. Each strip leaves a gap of at
# least 60 um over the core's center line, the same in every strip.
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set strips [dict create]
foreach inst $srams {
  dict lappend strips [[$inst getBBox] yMin] $inst
}
set gaps {}
dict for {y members} $strips {
  set left [$core xMin]
  set right [$core xMax]
  foreach inst $members {
    set box [$inst getBBox]
    if {[$box xMax] <= $center_x} {
      set left [expr {max($left, [$box xMax])}]
    } elseif {[$box xMin] >= $center_x} {
      set right [expr {min($right, [$box xMin])}]
    } else {
      fail "[$inst getName] covers the spine"
    }
  }
  lappend gaps [list $left $right]
  if {[um [expr {$right - $left}]] < 60.0} {
    fail "strip at y [um $y] leaves a spine gap of [um [expr {$right - $left}]] um"
  }
}
set shared_left [tcl::mathfunc::max {*}[lmap gap $gaps {lindex $gap 0}]]
set shared_right [tcl::mathfunc::min {*}[lmap gap $gaps {lindex $gap 1}]]
if {[um [expr {$shared_right - $shared_left}]] < 60.0} {
  fail "the spine gaps line up over only [um [expr {$shared_right - $shared_left}]] um"
} else {
  pass "spine gaps of [um [expr {$shared_right - $shared_left}]] um in all [dict size $strips] strips"
}

foreach a $srams {
  foreach b $srams {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a yMax] > [$box_b yMin]} continue
    if {[$box_a xMax] <= [$box_b xMin] || [$box_b xMax] <= [$box_a xMin]} continue
    if {[$a getOrient] in {MX R180} && [$b getOrient] in {R0 MY}} {
      set channel [um [expr {[$box_b yMin] - [$box_a yMax]}]]
      if {$channel < 80.0} {
        fail "channel of $channel um between [$a getName] and [$b getName]"
      }
    }
  }
}

# Keep-outs
# No cell in a spine gap, within 40 um of an SRAM's pin edge or 10 um of its
# other edges. The one exception is the band from one row height (3.78 um) to
# 36 um from a pin edge (the 8 rows after the first row clear of the macro),
# where flow/macro_diodes.tcl puts an antenna diode beside each pin: it may
# hold antenna diodes on nets of that SRAM's pins, and filler cells. The row
# between the band and the macro stays empty.
set keepouts {}
foreach gap $gaps y [dict keys $strips] {
  set height [[[lindex [dict get $strips $y] 0] getMaster] getHeight]
  lappend keepouts [list [lindex $gap 0] $y [lindex $gap 1] [expr {$y + $height}] "spine gap" "" 0]
}
set pin_halo [expr {round(40 * $dbu)}]
set back_halo [expr {round(10 * $dbu)}]
set diode_gap [expr {round(3.78 * $dbu)}]
set diode_band [expr {round(36 * $dbu)}]
foreach inst $srams {
  set box [$inst getBBox]
  set pins_up [expr {[$inst getOrient] in {MX R180}}]
  set below [expr {$pins_up ? $back_halo : $pin_halo}]
  set above [expr {$pins_up ? $pin_halo : $back_halo}]
  lappend keepouts [list [expr {[$box xMin] - $back_halo}] [expr {[$box yMin] - $below}] \
    [expr {[$box xMax] + $back_halo}] [expr {[$box yMax] + $above}] "halo of [$inst getName]" \
    $inst [expr {$pins_up ? [$box yMax] : [$box yMin]}]]
}

# A cell that the exception admits
proc pin_diode {inst sram edge_y} {
  set master [[$inst getMaster] getName]
  if {$sram eq "" || $master ne "sg13g2_antennanp" && ![string match sg13g2_fill_* $master]} {
    return 0
  }
  set box [$inst getBBox]
  if {$master eq "sg13g2_antennanp" && ([$box xMin] < [[$sram getBBox] xMin] - $::back_halo
      || [$box xMax] > [[$sram getBBox] xMax] + $::back_halo)} {
    return 0
  }
  if {[$box yMin] >= $edge_y} {
    set near [expr {[$box yMin] - $edge_y}]
    set distance [expr {[$box yMax] - $edge_y}]
  } else {
    set near [expr {$edge_y - [$box yMax]}]
    set distance [expr {$edge_y - [$box yMin]}]
  }
  if {[$box yMin] < $edge_y && [$box yMax] > $edge_y || $near < $::diode_gap || $distance > $::diode_band} {
    return 0
  }
  if {$master ne "sg13g2_antennanp"} {
    return 1
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $sram} {
      return 1
    }
  }
  return 0
}

set intruders 0
set pin_diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 label sram edge_y
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {[pin_diode $inst $sram $edge_y]} {
        incr pin_diodes
        continue
      }
      if {$intruders < 10} {
        fail "[$inst getName] lies in the $label"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no cell in a halo or spine gap, besides $pin_diodes antenna diodes and fillers beside SRAM pins"
} else {
  fail "$intruders cells in keep-outs"
}

# Pad sides
# AFE on the west, SDRAM data and clock on the north, SDRAM address and
# command, SPI and reset on the east, and core clock, video and test pins on
# the south. The core clock pad is the first pad from the southwest corner.
set sides {
  W {afe0_d afe1_d afe_clk}
  N {sdram_dq sdram_dqm sdram_clk sdram_cke}
  E {sdram_a sdram_ba sdram_cs_n sdram_ras_n sdram_cas_n sdram_we_n spi_sclk spi_cs_n spi_mosi spi_miso rst_n}
  S {clk_core vout0_d vout0_clk vout1_d vout1_clk test_mode scan_en}
}
set supplies {
  W {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
  N {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 0 sg13g2_IOPadIOVss 1}
  E {sg13g2_IOPadVdd 0 sg13g2_IOPadVss 0 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 0}
  S {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
}

proc side_of {box} {
  set die [[ord::get_db_block] getDieArea]
  set distances [list \
    W [expr {[$box xMin] - [$die xMin]}] E [expr {[$die xMax] - [$box xMax]}] \
    S [expr {[$box yMin] - [$die yMin]}] N [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}

set wrong 0
set counted [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_IOPad* [$master getName]]} continue
  set side [side_of [$inst getBBox]]
  if {[$master getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}} {
    dict incr counted "$side [$master getName]"
    continue
  }
  set port ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "pad"} {
      foreach bterm [$net getBTerms] {
        set port [$bterm getName]
      }
    }
  }
  set expected ""
  regsub {\[\d+\]$} $port "" base
  dict for {candidate names} $sides {
    if {$base in $names} {
      set expected $candidate
    }
  }
  if {$expected ne $side} {
    fail "pad of '$port' on side $side, wanted '$expected'"
    incr wrong
  }
}
dict for {side wanted} $supplies {
  foreach {master count} $wanted {
    set found [expr {[dict exists $counted "$side $master"] ? [dict get $counted "$side $master"] : 0}]
    if {$found != $count} {
      fail "$found $master on side $side, wanted $count"
      incr wrong
    }
  }
}

set first ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  if {[side_of [$inst getBBox]] ne "S"} continue
  if {$first eq "" || [[$inst getBBox] xMin] < [[$first getBBox] xMin]} {
    set first $inst
  }
}
if {$first eq "NULL" || $first eq "" || [$first getName] ne "u_pad_clk_core"} {
  fail "the pad next to the southwest corner is not the core clock"
  incr wrong
}
if {$wrong == 0} {
  pass "every pad on its side, clk_core next to the southwest corner"
}

# Routing layers
# Every signal and clock wire of the routed database stays on Metal1 to Metal5.
# The bond pads and the geometry inside the pad cells are not wires of the
# database and are not counted.
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_signal} {
  fail "the flow routes signals up to level [$block getMaxRoutingLayer], above Metal5"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  # Decoder opcodes: 0 to 3 start a path, 6 and 7 are vias, 8 a rectangle, 12 ends.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode in {0 1 2 3 6 7 8} && [[$decoder getLayer] getRoutingLevel] > $top_signal} {
      incr high_wires
    }
  }
}
if {$high_wires > 0} {
  fail "$high_wires signal wire shapes above Metal5"
} else {
  pass "signals limited to Metal5 and below"
}

# Supplies
# Every supply pin on its net, and one connected grid for each rail.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$floating < 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
      incr floating
    }
  }
}
foreach rail {VDD VSS} {
  if {[catch {check_power_grid -net $rail} message]} {
    fail "$rail grid: $message"
    incr floating
  }
}
if {$floating == 0} {
  pass "every supply pin connected, VDD and VSS grids whole"
}

# TopMetal2 spacing (TM2.bR)
# Where a line wider than 5 um runs beside another for more than 50 um, they
# must be 5 um apart.
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
      }
    }
  }
}
set wide [expr {round(5 * $dbu)}]
set run [expr {round(50 * $dbu)}]
set close_pairs 0
set count [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $shapes $i] ax0 ay0 ax1 ay1 a_net
  set a_wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > $wide}]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $shapes $j] bx0 by0 bx1 by1 b_net
    if {!$a_wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} continue
    set x_overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set y_overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$x_overlap >= 0 && $y_overlap >= 0} continue
    if {$x_overlap > $run && $y_overlap < 0 && -$y_overlap < $wide} {
      fail "TopMetal2 $a_net and $b_net [um [expr {-$y_overlap}]] um apart over [um $x_overlap] um near ([um $ax0], [um $ay0])"
      incr close_pairs
    } elseif {$y_overlap > $run && $x_overlap < 0 && -$x_overlap < $wide} {
      fail "TopMetal2 $a_net and $b_net [um [expr {-$x_overlap}]] um apart over [um $y_overlap] um near ([um $ax0], [um $ay0])"
      incr close_pairs
    }
  }
}
if {$close_pairs == 0} {
  pass "TM2.bR: $count TopMetal2 supply shapes, none closer than 5 um over 50 um"
}

# Scan chains
# Sixteen chains from afe0_d[7:0] and afe1_d[7:0] to u_scan_out_mux, chain k on
# group k/4, lengths within 5%, and no chain ending on a synchronizer's first
# stage.
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

proc load_pins {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
}

# Next scan pin after a chain pin, which is a flop scan input or the chain
# output mux. The search goes through buffer trees, because repair may put the
# scan net behind any branch of a buffered functional net.
proc scan_successor {iterm k} {
  set frontier [list $iterm]
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set buffers {}
    foreach pin $frontier {
      foreach load [load_pins $pin] {
        set inst [$load getInst]
        set name [[$load getMTerm] getName]
        if {$name eq "SCD"} {
          return $load
        }
        if {$name eq "A1" && [string match "*u_scan_out_mux*u_mux$k" [$inst getName]]} {
          return $load
        }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
          lappend buffers [$inst findITerm X]
        }
      }
    }
    set frontier $buffers
  }
  return ""
}

# Clock group of a register, traced back to a group gate through buffers,
# inferred gates and the test-mode side of the clock muxes.
proc clock_group {inst} {
  set iterm [$inst findITerm CLK]
  for {set step 0} {$step < 50} {incr step} {
    set driver [driver_of $iterm]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[regexp {u_group_gate(\d)\\?/u_cell$} [$source getName] -> group]} {
      return $group
    }
    set master [[$source getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set iterm [$source findITerm CLK]
    } elseif {[string match sg13g2_mux2* $master]} {
      set iterm [$source findITerm A1]
    } else {
      set iterm [lindex [lmap pin [$source getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
    }
  }
  return ""
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 0
  }
}

set lengths {}
set chain_faults 0
for {set k 0} {$k < 16} {incr k} {
  set port [expr {$k < 8 ? "afe0_d\[$k\]" : "afe1_d\[[expr {$k - 8}]\]"}]
  set pad [$block findInst [expr {$k < 8 ? "u_pad_afe0_d$k" : "u_pad_afe1_d[expr {$k - 8}]"}]]
  set current [$pad findITerm p2c]
  set length 0
  set last ""
  set ended 0
  for {set step 0} {$step < 5000} {incr step} {
    set next [scan_successor $current $k]
    if {$next eq ""} break
    set inst [$next getInst]
    set pin [[$next getMTerm] getName]
    if {$pin eq "A1"} {
      set ended [string match "*u_scan_out_mux*u_mux$k" [$inst getName]]
      break
    }
    if {$pin eq "SCD"} {
      incr length
      set last $inst
      dict incr scan_flops $inst
      set group [clock_group $inst]
      if {$group ne [expr {$k / 4}]} {
        if {$chain_faults < 10} {
          fail "chain $k holds [$inst getName], clocked by group '$group'"
        }
        incr chain_faults
      }
      set current [$inst findITerm Q]
    }
  }
  if {!$ended} {
    fail "chain $k from $port does not reach u_scan_out_mux/u_mux$k ($length flops traced)"
    incr chain_faults
  }
  if {$last ne "" && [string match */sync_stage0* [$last getName]]} {
    fail "chain $k ends on the synchronizer stage [$last getName]"
    incr chain_faults
  }
  lappend lengths $length
}

set missed 0
dict for {inst uses} $scan_flops {
  if {$uses != 1} {
    incr missed
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$missed > 0} {
  fail "$missed of [dict size $scan_flops] scan flops are on no chain or on more than one"
}
if {$shortest == 0 || $longest > 1.05 * $shortest} {
  fail "chain lengths $shortest to $longest, not within 5%"
} elseif {$chain_faults == 0 && $missed == 0} {
  pass "16 chains of $shortest to $longest flops, four in each group"
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
