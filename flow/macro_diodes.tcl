# Antenna diodes at the SRAMs
#
# The SRAMs' pins lie on Metal2 along their pin edge, and each input drives a
# gate of about 0.2 um2 whose own wire inside the macro already takes up to 41%
# of the technology LEF's ratio of 200. The router often reaches such a pin
# from Metal4 or Metal5, and the wire on the pin's side then meets the driver
# only at that layer. The kit's rule counts a driver or a diode only from the
# metal at which it joins the gate, so the wire below that layer counts in full.
# check_antennas does not see the metal and gates inside the macro, and
# repair_antennas puts its diodes where its own model says, so it leaves such
# nets open. The same holds the other way: a gate driven by an SRAM output meets
# the macro's driver only at Metal2 or above.
#
# macro_diodes therefore gives
# - each SRAM input (clock included) an sg13g2_antennanp in the band of rows
#   beside the pin edge, as near the pin as a free site allows (within the
#   band's 8 rows and 20 um to the side), placed FIRM inside the halo, where no other cell may sit;
#   pins of one net within 5 um of each other share one;
# - each gate driven by an SRAM output an sg13g2_antennanp on the free site
#   nearest its cell (at most 10 rows and 40 um away), FIRM, so that the
#   legalization of other cells cannot push it away. The read-data
#   registers crowd the halo's edge, so some diodes land tens of um away.
#
# The halos are hard placement blockages, which the detailed placer reads as
# rows without sites. The first call therefore takes a band of 8 rows beside each
# pin edge out of the halo's blockage and makes them an exclusive region,
# pin_diodes, whose group holds these diodes only: no other cell can be
# legalized into it, and the rest of the halo stays blocked. Filler cells fill
# its free sites, as they fill every row.
#
# It only adds what is missing, so each stage that changes nets at the SRAMs
# calls it again before its legalization and routing: a buffer that a round
# puts on an SRAM input makes a new net at the pin, and one that it puts after
# an SRAM output is a new gate driven by the macro. The diodes are named
# ANTENNA_macro_<n>.
#
# The first row clear of the pin edge stays in the halo's blockage, empty: cells
# on it would put their well and implant edges within the rule distances of the
# macro's own edge layers (NW.b1, NW.d, pSD.c, pSD.d, pSD.f, pSD.g). The band
# is the 8 rows after it.
#
# Liberty counts a diode's pin as a load, so the repairs would take a net with
# diodes over the fanout limit of 8 and split it with a buffer in series, one
# stage more on each path through it in every round, while sign-off sets
# antenna diodes aside from fanout. A round that repairs therefore takes these
# diodes off their nets before it reads parasitics (macro_diodes_detach; the
# slew round, after it has measured its slews) and, after its repairs, puts each
# back on the net that then reaches the pin that it serves
# (macro_diodes_attach): the SRAM input beside it, or the gate that it was
# placed for. A diode whose pin is gone is deleted, and macro_diodes then adds
# what is missing. Putting a diode back marks its net for the incremental global
# router, which drops the net's wire, so each such round routes these nets
# again.

proc macro_diode_name {block} {
  while {1} {
    set name ANTENNA_macro_$::macro_diode_count
    incr ::macro_diode_count
    if {[$block findInst $name] eq "NULL"} {
      return $name
    }
  }
}

# Connect a diode, even to a net that the session holds as don't-touch
proc macro_diode_connect {inst net} {
  set held [$net isDoNotTouch]
  if {$held} {
    $net setDoNotTouch 0
  }
  [$inst findITerm A] connect $net
  if {$held} {
    $net setDoNotTouch 1
  }
}

# A diode already on net within reach_x and reach_y of the point (x, y), in
# database units
proc macro_diode_near {net x y reach_x reach_y} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($cx - $x) <= $reach_x && abs($cy - $y) <= $reach_y} {
      return 1
    }
  }
  return 0
}

# The rows of the band beside a macro's pin edge, nearest first: count rows
# after the first row clear of the macro, which stays empty
proc macro_band_rows {rows row_height box pins_up count} {
  set found {}
  set skipped 0
  if {$pins_up} {
    foreach y [lsort -integer [dict keys $rows]] {
      if {$y >= [$box yMax] && [llength $found] < $count} {
        if {!$skipped} {
          set skipped 1
          continue
        }
        lappend found $y
      }
    }
  } else {
    foreach y [lsort -integer -decreasing [dict keys $rows]] {
      if {$y + $row_height <= [$box yMin] && [llength $found] < $count} {
        if {!$skipped} {
          set skipped 1
          continue
        }
        lappend found $y
      }
    }
  }
  return $found
}

# Whether the span from x0 to x1 of the row at y is free of cells and of the
# closed spans
proc macro_site_free {y x0 x1} {
  foreach box $::macro_closed {
    lassign $box bx0 by0 bx1 by1
    if {$y < $by1 && $y + $::macro_row_height > $by0 && $x0 < $bx1 && $x1 > $bx0} {
      return 0
    }
  }
  if {![dict exists $::macro_row_cells $y]} {
    return 1
  }
  set cells [dict get $::macro_row_cells $y]
  set i [lsearch -bisect -integer -index 0 $cells [expr {$x1 - 1}]]
  for {set j $i} {$j >= 0 && $j > $i - 4} {incr j -1} {
    if {[lindex $cells $j 1] > $x0} {
      return 0
    }
  }
  return 1
}

proc macro_take_site {y x0 x1} {
  set cells [expr {[dict exists $::macro_row_cells $y] ? [dict get $::macro_row_cells $y] : {}}]
  set i [lsearch -bisect -integer -index 0 $cells $x0]
  dict set ::macro_row_cells $y [linsert $cells [expr {$i + 1}] [list $x0 $x1]]
}

# The free site nearest to (x, y), within reach_rows rows and reach_x to the
# side: {x y orient}, or "" if there is none
proc macro_free_site {rows site_width row_height width x y reach_rows reach_x} {
  set best ""
  set best_cost 0
  for {set k [expr {-$reach_rows}]} {$k <= $reach_rows} {incr k} {
    set row_y [expr {$y + $k * $row_height}]
    if {![dict exists $rows $row_y]} continue
    lassign [dict get $rows $row_y] orient row_x0 row_x1
    set x_first [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site_width) * $site_width}]
    for {set step 0} {$step * $site_width <= $reach_x} {incr step} {
      set found ""
      foreach cx [list [expr {$x_first - $step * $site_width}] [expr {$x_first + $step * $site_width}]] {
        if {$cx < $row_x0 || $cx + $width > $row_x1} continue
        if {[macro_site_free $row_y $cx [expr {$cx + $width}]]} {
          set found $cx
          break
        }
      }
      if {$found ne ""} {
        set cost [expr {abs($found + $width / 2 - $x) + abs($k) * $row_height}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $found $row_y $orient]
          set best_cost $cost
        }
        break
      }
    }
  }
  return $best
}

# Take the band of rows from near_y to far_y (lower edges) out of the SRAM's
# halo blockage and add it to the region
proc macro_band_region {block region sram near_y far_y row_height pins_up} {
  set box [$sram getBBox]
  set halo ""
  foreach blockage [$block getBlockages] {
    set bb [$blockage getBBox]
    if {![$blockage isSoft] && [$bb xMin] < [$box xMin] && [$bb xMax] > [$box xMax]
        && [$bb yMin] < [$box yMin] && [$bb yMax] > [$box yMax]} {
      set halo $blockage
      break
    }
  }
  if {$halo eq ""} {
    error "macro_diodes: no halo blockage around [$sram getName]"
  }
  set bb [$halo getBBox]
  lassign [list [$bb xMin] [$bb yMin] [$bb xMax] [$bb yMax]] x0 y0 x1 y1
  if {$pins_up} {
    set band_y0 $near_y
    set band_y1 [expr {$far_y + $row_height}]
  } else {
    set band_y0 $far_y
    set band_y1 [expr {$near_y + $row_height}]
  }
  if {$band_y0 < $y0 || $band_y1 > $y1} {
    error "macro_diodes: the band beside [$sram getName] leaves its halo"
  }
  odb::dbBlockage_destroy $halo
  odb::dbBlockage_create $block $x0 $y0 $x1 $band_y0
  odb::dbBlockage_create $block $x0 $band_y1 $x1 $y1
  odb::dbBox_create $region $x0 $band_y0 $x1 $band_y1
}

proc macro_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "macro_diodes: no sg13g2_antennanp in the libraries"
  }
  if {![info exists ::macro_diode_count]} {
    set ::macro_diode_count 0
  }
  set width [$master getWidth]
  set rows_deep 8
  set side_reach [expr {round(20 * $dbu)}]

  # Rows by their lower edge
  set rows [dict create]
  set site_width 0
  set row_height 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    dict set rows $y [list [$row getOrient] $x [expr {$x + [$row getSiteCount] * $site_width}]]
  }

  # The bands next to each SRAM's pin edge, and what already sits in them
  set srams {}
  set bands [dict create]
  set region [$block findRegion pin_diodes]
  set new_region [expr {$region eq "NULL"}]
  if {$new_region} {
    set region [odb::dbRegion_create $block pin_diodes]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region pin_diodes]
  } else {
    set group [$block findGroup pin_diodes]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend srams $inst
    set box [$inst getBBox]
    set pins_up [expr {[$inst getOrient] in {MX R180}}]
    set band_rows [macro_band_rows $rows $row_height $box $pins_up $rows_deep]
    if {[llength $band_rows] < $rows_deep} {
      error "macro_diodes: [llength $band_rows] rows beside the pin edge of [$inst getName]"
    }
    foreach y $band_rows {
      dict set bands $y {}
    }
    if {$new_region} {
      macro_band_region $block $region $inst [lindex $band_rows 0] [lindex $band_rows end] $row_height $pins_up
    }
  }
  # Standard cells are one row high, so a cell's lower edge names its row.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set y [$box yMin]
    if {[dict exists $bands $y]} {
      dict lappend bands $y [list [$box xMin] [$box xMax]]
    }
  }

  # Every row's cells, sorted, for the gates driven by SRAM outputs, and the
  # spans of each row that the hard blockages and the region close to them
  set ::macro_row_cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict lappend ::macro_row_cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
  dict for {y spans} $::macro_row_cells {
    dict set ::macro_row_cells $y [lsort -integer -index 0 $spans]
  }
  set ::macro_row_height $row_height
  set ::macro_closed {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set bb [$blockage getBBox]
    lappend ::macro_closed [list [$bb xMin] [$bb yMin] [$bb xMax] [$bb yMax]]
  }
  foreach box [$region getBoundaries] {
    lappend ::macro_closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set added_inputs 0
  set added_loads 0
  set farthest 0.0
  foreach sram $srams {
    set box [$sram getBBox]
    set pins_up [expr {[$sram getOrient] in {MX R180}}]
    set edge_y [expr {$pins_up ? [$box yMax] : [$box yMin]}]
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$iterm isInputSignal]} {
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        # Pins of one net share a diode only within 5 um along the edge.
        if {[macro_diode_near $net $pin_x $edge_y [expr {round(5 * $dbu)}] [expr {($rows_deep + 2) * $row_height}]]} continue

        # Nearest free site, rows nearer the pin first at equal distance
        set best ""
        set best_cost 0
        set k 0
        foreach y [macro_band_rows $rows $row_height $box $pins_up $rows_deep] {
          lassign [dict get $rows $y] orient row_x0 row_x1
          set x_first [expr {$row_x0 + round(double($pin_x - $width / 2 - $row_x0) / $site_width) * $site_width}]
          for {set step 0} {$step * $site_width <= $side_reach} {incr step} {
            set found 0
            foreach x [list [expr {$x_first - $step * $site_width}] [expr {$x_first + $step * $site_width}]] {
              if {$x < $row_x0 || $x + $width > $row_x1} continue
              set free 1
              foreach span [dict get $bands $y] {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                  set free 0
                  break
                }
              }
              if {$free} {
                set found 1
                break
              }
            }
            if {$found} {
              set cost [expr {abs($x + $width / 2 - $pin_x) + $k * $row_height}]
              if {$best eq "" || $cost < $best_cost} {
                set best [list $x $y $orient]
                set best_cost $cost
              }
              break
            }
          }
          incr k
        }
        if {$best eq ""} {
          error "macro_diodes: no free site beside [$sram getName]/[[$iterm getMTerm] getName]"
        }
        lassign $best x y orient
        set diode [odb::dbInst_create $block $master [macro_diode_name $block]]
        $diode setOrient $orient
        $diode setLocation $x $y
        $diode setPlacementStatus FIRM
        $group addInst $diode
        macro_diode_connect $diode $net
        dict lappend bands $y [list $x [expr {$x + $width}]]
        incr added_inputs
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {![$load isInputSignal] || [[$load_inst getMaster] isBlock]
              || [[$load_inst getMaster] getName] eq "sg13g2_antennanp"} continue
          set load_box [$load_inst getBBox]
          set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
          set load_y [$load_box yMin]
          # A diode of the net within the search's reach serves the gate.
          if {[macro_diode_near $net $load_x [expr {$load_y + $row_height / 2}] [expr {round(45 * $dbu)}] \
                [expr {11 * $row_height}]]} continue
          set best [macro_free_site $rows $site_width $row_height $width $load_x $load_y 10 [expr {round(40 * $dbu)}]]
          if {$best eq ""} {
            error "macro_diodes: no free site within 10 rows and 40 um of [$load_inst getName]"
          }
          lassign $best x y orient
          set diode [odb::dbInst_create $block $master [macro_diode_name $block]]
          $diode setOrient $orient
          $diode setLocation $x $y
          $diode setPlacementStatus FIRM
          macro_diode_connect $diode $net
          macro_take_site $y $x [expr {$x + $width}]
          set distance [expr {(abs($x + $width / 2 - $load_x) + abs($y - $load_y)) / double($dbu)}]
          set farthest [expr {max($farthest, $distance)}]
          incr added_loads
        }
      }
    }
  }
  puts [format "macro_diodes: %d diodes at SRAM inputs, %d at gates driven by SRAM outputs (the farthest %.1f um from its gate)" \
    $added_inputs $added_loads $farthest]
}

# Disconnect an iterm, even from a net that the session holds as don't-touch
proc macro_diode_disconnect {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  if {$held} {
    $net setDoNotTouch 0
  }
  $iterm disconnect
  if {$held} {
    $net setDoNotTouch 1
  }
}

# The diodes off their nets, each with the pin that it serves: the nearest SRAM
# input on its net for a diode of the band, the nearest other gate on its net
# for the rest. A repairing round calls this before it reads parasitics, so
# that the extraction's nets keep their nodes and the diodes are no loads in
# the repairs.
proc macro_diodes_detach {} {
  set block [ord::get_db_block]
  set ::macro_diode_pins [dict create]
  set served 0
  set idle 0
  foreach inst [$block getInsts] {
    if {![string match ANTENNA_macro_* [$inst getName]]} continue
    set a [$inst findITerm A]
    set net [$a getNet]
    if {$net eq "NULL"} {
      error "macro_diodes_detach: [$inst getName] is on no net"
    }
    set in_band [expr {[$inst getGroup] ne "NULL"}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || ![$iterm isInputSignal]} continue
      set master [$other getMaster]
      if {$in_band != [$master isBlock] || [$master getName] eq "sg13g2_antennanp"} continue
      if {$in_band} {
        set pin_box [$iterm getBBox]
        set distance [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $x)}]
      } else {
        set other_box [$other getBBox]
        set distance [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) + abs([$other_box yMin] - [$box yMin])}]
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $iterm
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      # The diode serves no pin on its net: it is deleted at attach time.
      dict set ::macro_diode_pins [$inst getName] [list "" "" [$net getName]]
      incr idle
    } else {
      dict set ::macro_diode_pins [$inst getName] [list [[$best getInst] getName] [[$best getMTerm] getName] [$net getName]]
      incr served
    }
    macro_diode_disconnect $a
  }
  puts "macro_diodes_detach: $served diodes off their nets, $idle serving no pin"
}

# Each diode back on the net that now reaches its pin. A diode that moves to
# another net, or is deleted, takes the wires of the nets concerned with it, so
# that they are routed again.
proc macro_diodes_attach {} {
  set block [ord::get_db_block]
  if {![info exists ::macro_diode_pins]} {
    error "macro_diodes_attach: no macro_diodes_detach before it"
  }
  set same 0
  set moved 0
  set deleted 0
  dict for {name pin} $::macro_diode_pins {
    lassign $pin inst_name mterm_name net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "macro_diodes_attach: diode $name is gone"
    }
    set old_net [$block findNet $net_name]
    set net "NULL"
    if {$inst_name ne ""} {
      set target [$block findInst $inst_name]
      if {$target ne "NULL"} {
        set iterm [$target findITerm $mterm_name]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    if {$net ne "NULL" && $net eq $old_net} {
      macro_diode_connect $inst $net
      incr same
      continue
    }
    foreach touched [list $old_net $net] {
      if {$touched eq "NULL"} continue
      set wire [$touched getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
      incr deleted
    } else {
      macro_diode_connect $inst $net
      incr moved
    }
  }
  unset ::macro_diode_pins
  puts "macro_diodes_attach: $same diodes back on their nets, $moved moved to the net now at their pin, $deleted deleted"
}
