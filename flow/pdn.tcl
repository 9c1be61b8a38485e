# Core supply ring and grid, fed only from the core supply pads

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/kerala_tnr"}]
read_db $build/2_3_scan.odb

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 lines wider than 5 um need 5 um to a neighbour that runs beside them
# for more than 50 um (TM2.bR). The ring and the straps are 10 um wide, so the
# ring keeps 5 um between its nets and the straps keep 10 um.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {5.0 5.0} \
  -core_offsets {6.0 6.0} -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 40.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 10.0 -pitch 40.0 -offset 20.0 -extend_to_core_ring

# The stacks from the rails to TopMetal1 are held to two cuts across, so
# that they take few Metal2 and Metal4 tracks under each strap.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM strips
# The SRAMs bring their supplies up on Metal4. Metal5 straps across each macro
# pick them up and meet the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_512x16_c2_bm_bist} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 4.0 -pitch 20.0 -offset 8.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Follow-pin rails under the SRAMs
# The Metal1 rails run along every row, right through the SRAMs, whose own
# Metal1 they would short. Each rail stops 1 um short of every macro it meets,
# and a piece left without a via up to the grid, between two macros, goes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {1 * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc rail_piece {swire layer x0 y0 x1 y1 type stacks} {
  foreach stack $stacks {
    lassign $stack stack_x0 stack_y0 stack_x1 stack_y1
    if {$stack_x0 < $x1 && $stack_x1 > $x0 && $stack_y0 < $y1 && $stack_y1 > $y0} {
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
      return
    }
  }
}

set cut 0
foreach net_name {VDD VSS} {
  set stacks {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "Metal1"} {
          lappend stacks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} continue
      set crossed {}
      foreach macro $macro_boxes {
        if {[$box xMin] < [$macro xMax] + $clearance && [$box xMax] > [$macro xMin] - $clearance
            && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
          lappend crossed [list [$macro xMin] [$macro xMax]]
        }
      }
      if {[llength $crossed] == 0} continue
      set layer [$box getTechLayer]
      set type [$box getWireShapeType]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      odb::dbSBox_destroy $box
      set start $x0
      foreach span [lsort -integer -index 0 $crossed] {
        lassign $span macro_x0 macro_x1
        if {$macro_x0 - $clearance > $start} {
          rail_piece $swire $layer $start $y0 [expr {$macro_x0 - $clearance}] $y1 $type $stacks
        }
        set start [expr {max($start, $macro_x1 + $clearance)}]
      }
      if {$x1 > $start} {
        rail_piece $swire $layer $start $y0 $x1 $y1 $type $stacks
      }
      incr cut
    }
  }
}
puts "Follow-pin rails cut at the SRAMs: $cut"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_4_pdn.odb
