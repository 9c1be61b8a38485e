# Last timing rounds on the routed database, one mode at one corner a round

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/kerala_tnr"}]
set mode $::env(MODE)
set corner $::env(CORNERS)
read_db $::env(ECO_INPUT)
source flow/session.tcl
source flow/macro_diodes.tcl
# The antenna diodes stay off their nets through the repairs.
macro_diodes_detach
source $platform/setRC.tcl
set ::clock_tree_built 1
read_mode_constraints $mode
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The rounds before repair on estimated wires for the nets that they change, and
# the fast, sign-off and slew rounds do not look at setup again, so R12 reached
# sign-off with five setup misses of up to 0.121 ns. These rounds read the
# extraction of their own input with sign-off's scaling, and with one corner
# loaded they also see the forwarded clocks' ports.
read_spef -corner $corner [file rootname $::env(ECO_INPUT)]_$corner.spef

set block [ord::get_db_block]

set clock_nets {}
set clock_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_nets [get_nets [string map {\\/ /} [$net getName]]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      lappend clock_drivers [get_cells [string map {\\/ /} [[$iterm getInst] getName]]]
    }
  }
}
set_dont_touch $clock_nets
set_dont_touch $clock_drivers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts [format "ECO last %s %s: setup %.3f ns, hold %.3f ns before" $mode $corner \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]

# Repairs
# Setup is mended by sizing alone, which keeps every wire as extracted. The
# margins cover the reroute of the cells that change.
remove_fillers
global_route -start_incremental

# Divider clock
# The divider's register hangs on the spine net that feeds the gate taps,
# 470 um from the spine buffer. In R14 the router took that net 690 um round
# the crowded spine gap, and the register's clock pin saw 160 ps at the
# typical corner, over the 150 ps limit. A buffer beside the register drives
# the pin, which delays clk_sdram by one buffer ahead of the hold rounds.
if {$mode eq "shift" && $corner eq "slow"} {
  set divider [$block findInst {u_core\/u_test_clock\/u_divider\/toggle_q$_DFF_PN0_}]
  set spine_net [[$divider findITerm CLK] getNet]
  set held [$spine_net isDoNotTouch]
  $spine_net setDoNotTouch 0
  lassign [$divider getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -load_pins [get_pins {u_core/u_test_clock/u_divider/toggle_q$_DFF_PN0_/CLK}] -buffer_cell sg13g2_buf_8 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clk_divider -net_name clk_divider_net
  set divider_net [[$divider findITerm CLK] getNet]
  $divider_net setSigType CLOCK
  $spine_net setDoNotTouch $held
  $divider_net setDoNotTouch $held
  foreach iterm [$divider_net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
  puts "ECO last $mode $corner: the divider's register clocked through a buffer of its own"
}
if {$corner eq "slow" && $mode eq "func"} {
  repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
} elseif {$corner eq "fast"} {
  repair_timing -hold -hold_margin 0.03
}

# Shift setup
# The func rounds buffer the scan enable's nets with no regard to shift, and
# in R14 buf_1 cells on 200 fF left the clock gates' test enables 0.25 ns short.
# repair_timing stops with a segmentation fault on those gating checks, so the
# buffers along each failing path are sized up here instead.
set larger [dict create sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8]
set resized 0
for {set round 0} {$mode eq "shift" && $corner eq "slow" && $round < 4} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.1]
  if {[llength $paths] == 0} break
  set swaps [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $larger $master] && ![$inst isDoNotTouch]} {
        dict set swaps [$inst getName] [list $inst [dict get $larger $master]]
      }
    }
  }
  if {[dict size $swaps] == 0} break
  dict for {name swap} $swaps {
    lassign $swap inst master
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr resized
  }
}
if {$mode eq "shift" && $corner eq "slow"} {
  puts "ECO last $mode $corner: $resized buffers sized up"
}

# Outputs timed against a forwarded clock
# repair_timing leaves these paths alone. The AFE stage takes balance cells out
# of the trees that launch the video outputs, so in R14 vout1_d[2] and
# vout1_d[1] came out of it 0.027 and 0.008 ns short of hold at the fast
# corner. The slow func round records each pad input's setup slack, and the
# fast one gives a pad input short delay cells while that slack pays for them.
set pad_inputs {}
if {$mode eq "func"} {
  foreach port [get_ports {sdram_dq[*] sdram_dqm[*] sdram_cke sdram_a[*] sdram_ba[*] sdram_*_n vout0_d[*] vout1_d[*]}] {
    foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
      set pad_name [[$iterm getInst] getName]
    }
    foreach input {c2p c2p_en} {
      set pin [get_pins -quiet $pad_name/$input]
      if {[llength $pin] > 0} {
        lappend pad_inputs $port $pin
      }
    }
  }
}

proc path_slack {delay args} {
  set slack Inf
  foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

set port_cells 0
if {$mode eq "func" && $corner eq "slow"} {
  set budget [open $::env(ECO_BUDGET) w]
  foreach {port pin} $pad_inputs {
    puts $budget "[get_full_name $pin] [path_slack max -through $pin -to $port]"
  }
  close $budget
} elseif {$mode eq "func"} {
  set budget [open $::env(ECO_BUDGET)]
  set setup_budget [read $budget]
  close $budget
  set dbu [$block getDbUnitsPerMicron]
  foreach {port pin} $pad_inputs {
    set spare [expr {[dict get $setup_budget [get_full_name $pin]] - 0.15}]
    for {set cells 0} {$cells < 4 && $spare > 0.35} {incr cells} {
      if {[path_slack min -through $pin -to $port] > 0.08} break
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
        }
      }
      insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name port_hold -net_name port_hold_net
      set spare [expr {$spare - 0.35}]
      incr port_cells
    }
  }
}
puts "ECO last $mode $corner: $port_cells output delay cells"
puts [format "ECO last %s %s: setup %.3f ns, hold %.3f ns after, on the extracted wires" $mode $corner \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]

# Legalization
# Antenna diodes back on the nets at their pins, and new ones for the nets at
# the SRAMs that this round made
macro_diodes_attach
macro_diodes

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "ECO last $mode $corner: $changed cells new, resized or moved"
global_route -end_incremental -congestion_report_file $build/reports/6_eco_last_${mode}_${corner}_congestion.rpt

# The global router drops the wire of each net whose diode macro_diodes_attach
# put back, so the round routes whenever a net has lost its wire, even with no
# cell changed.
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
puts "ECO last $mode $corner: $unwired nets without wires"

set report_base $build/reports/6_eco_last_${mode}_${corner}
if {$changed > 0 || $unwired > 0} {
  detailed_route -output_drc ${report_base}_drc.rpt -verbose 1
  # repair_antennas may put a diode on a clock net, which the session holds
  # as don't-touch only for the timing repairs.
  unset_dont_touch $clock_nets
  for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas -report_file ${report_base}_antennas.txt] == 0} break
    repair_antennas sg13g2_antennanp -iterations 3
    detailed_route -output_drc ${report_base}_drc.rpt -verbose 1
  }
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_db $::env(ECO_OUTPUT)
