# Die, core rows and pad ring of kerala_tnr

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/kerala_tnr"}]
source flow/session.tcl

read_verilog $build/1_synth.v
link_design kerala_tnr

# Synthesis buffers
# ABC's buffers go before placement, which sizes and buffers again. The divider's
# output buffer carries clk_sdram and must stay.
set_dont_touch [get_cells u_core/u_test_clock/u_divider/u_out]
remove_buffers
unset_dont_touch [get_cells u_core/u_test_clock/u_divider/u_out]

# Die size
# The outline was fixed at RTL freeze from the frozen netlist: a core at 52%
# utilization after SRAM halos needed 2030 um, more than the pad-limited ring,
# so the die is 2772 um square. The side is a constant so that a later netlist
# cannot move the outline. The cells are still counted, every flop in its scan
# version, and the utilization is printed beside it. Every pad keeps 2 um of
# I/O filler to each neighbour, because some of the kit's supply pads break its
# rules where they abut another pad.
set die_side 2772.0
set pads_per_side 25
set pad_width 80.0
set pad_depth 180.0
set pad_offset 140.0
set pad_gap 2.0
set core_margin 51.0
set halo 40.0

set db [ord::get_db]
set cell_area 0.0
set sram_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + ([$master getWidth] / 1e3 + 2 * $halo) * ([$master getHeight] / 1e3 + 2 * $halo)}]
    continue
  }
  if {![$master isCore]} continue
  set scan_master [$db findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
  if {[string match sg13g2_df* [$master getName]] && $scan_master ne "NULL"
      && ![string match */noscan_* [$inst getName]] && ![string match *u_divider* [$inst getName]]} {
    set master $scan_master
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

set ring_side [expr {2 * ($pad_offset + $pad_depth) + $pads_per_side * $pad_width + ($pads_per_side + 1) * $pad_gap}]
set core_side [expr {$die_side - 2 * ($pad_offset + $pad_depth + $core_margin)}]
puts [format "Cells %.0f um2, SRAMs with halos %.0f um2" $cell_area $sram_area]
puts [format "Pad-limited die %.1f um, die %.1f um, core %.1f um, utilization after halos %.1f%%" \
  $ring_side $die_side $core_side [expr {100.0 * $cell_area / ($core_side * $core_side - $sram_area)}]]

set core_low [expr {$pad_offset + $pad_depth + $core_margin}]
set core_high [expr {$core_low + $core_side}]
initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_low $core_low $core_high $core_high] \
  -site CoreSite

# Routing tracks
# On the cells' own grid rather than the platform's, which misses it.
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Signals stay on Metal5 and below; TopMetal1 and TopMetal2 carry the supplies.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Pad order
# Each row is listed from its lower or left end. Core supply pads sit near the
# middle of the west and south rows and at a quarter and three quarters of the
# north row. The east row carries only I/O supply.
proc bus {name first last} {
  set names {}
  set step [expr {$first <= $last ? 1 : -1}]
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend names $name$i
  }
  return $names
}

set rows [dict create]
dict set rows IO_WEST [concat [bus afe0_d 0 9] vdd_w iovss_w afe_clk iovdd_w vss_w [bus afe1_d 0 9]]
dict set rows IO_NORTH [concat [bus sdram_dq 0 5] vdd_n0 vss_n0 [bus sdram_dq 6 9] iovss_n \
  [bus sdram_dq 10 13] vdd_n1 vss_n1 sdram_dq14 sdram_dq15 sdram_dqm0 sdram_dqm1 sdram_clk sdram_cke]
dict set rows IO_EAST [concat rst_n spi_miso spi_mosi spi_cs_n spi_sclk \
  sdram_we_n sdram_cas_n sdram_ras_n sdram_cs_n sdram_ba1 sdram_ba0 sdram_a12 iovdd_e [bus sdram_a 11 0]]
dict set rows IO_SOUTH [concat clk_core iovss_s [bus vout0_d 0 7] vout0_clk vdd_s vss_s \
  [bus vout1_d 0 7] vout1_clk iovdd_s test_mode scan_en]

# Pad ring
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

set row_start [expr {$pad_offset + $pad_depth}]
set spare [expr {$die_side - 2 * $row_start - $pads_per_side * ($pad_width + $pad_gap)}]
dict for {row names} $rows {
  if {[llength $names] != $pads_per_side} {
    error "$row lists [llength $names] pads"
  }
  set location [expr {$row_start + $spare / 2 + $pad_gap}]
  foreach name $names {
    place_pad -row $row -location $location u_pad_$name
    set location [expr {$location + $pad_width + $pad_gap}]
  }
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isPad] && ![$inst isPlaced]} {
    error "pad [$inst getName] has no place in the ring"
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} u_pad_*
remove_io_rows

write_db $build/2_1_floorplan.odb
