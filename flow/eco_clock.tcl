# Clock latency ECO on a routed database, at the slow corner with sign-off's
# parasitic scaling

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/kerala_tnr"}]
read_db $::env(ECO_INPUT)
source flow/session.tcl
source flow/macro_diodes.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
read_spef -corner slow [file rootname $::env(ECO_INPUT)]_slow.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Window
# The tree stage balanced the branches on the placement estimate. Routing moved
# whole branches by up to 0.4 ns, so each domain is brought back into a window
# here: no register later than 3.30 ns where a balance cell can be taken out,
# and none more than 0.45 ns earlier than the latest register that remains.
# Against the specification's 3.5 ns and 0.6 ns this leaves 0.2 ns and
# 0.15 ns for the step to sign-off's extraction and for the other corners.
set latest_allowed 3.30
set window 0.45

proc sta_pin {iterm} {
  return [get_pins "[string map {\\/ /} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc clock_arrival {iterm} {
  set value [get_property [sta_pin $iterm] arrival_max_rise]
  return [expr {[string is double -strict $value] ? $value : -1.0}]
}

proc is_clock_sink {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match *u_divider/toggle_q* [string map {\\/ /} [$inst getName]]]} {
    return 0
  }
  return [expr {([$inst isBlock] || [string match sg13g2_*df* $master]) && [string match *CLK [[$iterm getMTerm] getName]]}]
}

# A clock mux passes its functional clock (A0) only, since test_mode is held at
# 0 in the functional mode.
proc passes_clock {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match sg13g2_mux2* $master]} {
    return [expr {[[$iterm getMTerm] getName] eq "A0"}]
  }
  return [regexp {^sg13g2_(buf_|dlygate|slgcp)} $master]
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Earliest and latest sink below a net, through buffers, delay cells and gates
proc branch_span {net} {
  if {[dict exists $::spans $net]} {
    return [dict get $::spans $net]
  }
  set low Inf
  set high -Inf
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_sink $iterm]} {
      set value [clock_arrival $iterm]
      if {$value >= 0} {
        set low [expr {min($low, $value)}]
        set high [expr {max($high, $value)}]
      }
    } elseif {[passes_clock $iterm] && [driven_net $inst] ne "NULL"} {
      lassign [branch_span [driven_net $inst]] branch_low branch_high
      set low [expr {min($low, $branch_low)}]
      set high [expr {max($high, $branch_high)}]
    }
  }
  dict set ::spans $net [list $low $high]
  return [list $low $high]
}

# Late branches
# A balance cell whose branch ends after the window loses its delay when the
# whole branch still ends inside the window without it and its loads fit on
# its input net within the fanout limit of 8. The cell nearest the root is
# taken first.
proc balance_delay {inst} {
  set in [sta_pin [$inst findITerm A]]
  set out [sta_pin [$inst findITerm X]]
  return [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}]
}

proc fanout {net} {
  return [llength [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
}

proc pull_in_branches {net low_limit high_limit} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_clock_sink $iterm]} continue
    set inst [$iterm getInst]
    set below [driven_net $inst]
    if {$below eq "NULL" || ![passes_clock $iterm]} continue
    lassign [branch_span $below] low high
    if {$high <= $high_limit} continue
    set input_net [$iterm getNet]
    set added [expr {[dict exists $::added_loads $input_net] ? [dict get $::added_loads $input_net] : 0}]
    if {[string match clk_balance* [$inst getName]] && $low - [balance_delay $inst] >= $low_limit
        && [fanout $input_net] + $added - 1 + [fanout $below] <= 8} {
      dict incr ::added_loads $input_net [expr {[fanout $below] - 1}]
      lappend ::removals $inst
      continue
    }
    pull_in_branches $below $low_limit $high_limit
  }
}

# Early branches
# A branch that ends before the window gets delay cells at its input, so that
# it moves as a whole. A register or SRAM that is early on a leaf net with
# later neighbours gets its own.
proc push_out_branches {net low_limit} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_sink $iterm]} {
      if {[clock_arrival $iterm] >= 0 && [clock_arrival $iterm] < $low_limit} {
        lappend ::additions [list $iterm [expr {$low_limit - [clock_arrival $iterm]}]]
      }
      continue
    }
    set below [driven_net $inst]
    if {$below eq "NULL" || ![passes_clock $iterm]} continue
    lassign [branch_span $below] low high
    if {$high < 0} continue
    if {$high < $low_limit + 0.1} {
      lappend ::additions [list $iterm [expr {$low_limit + 0.1 - $high}]]
    } elseif {$low < $low_limit} {
      push_out_branches $below $low_limit
    }
  }
}

set roots [dict create \
  clk_core [[sta::sta_to_db_pin [get_pins u_pad_clk_core/p2c]] getNet] \
  clk_afe [[sta::sta_to_db_pin [get_pins u_pad_afe_clk/p2c]] getNet]]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

dict for {clock root} $roots {
  set ::spans [dict create]
  lassign [branch_span $root] low high
  puts [format "%s before: %.3f to %.3f ns" $clock $low $high]

  set ::removals {}
  set ::added_loads [dict create]
  pull_in_branches $root [expr {$latest_allowed - $window}] $latest_allowed
  # A removed cell's loads move to its input net, whose wire is routed again.
  foreach inst $::removals {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach net [list $input_net $output_net] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }

  set ::spans [dict create]
  set ::additions {}
  lassign [branch_span $root] low high
  push_out_branches $root [expr {$high - $window}]
  foreach item $::additions {
    lassign $item iterm needed
    lassign [[$iterm getInst] getLocation] x y
    set pin [sta_pin $iterm]
    set start [get_property $pin arrival_max_rise]
    set added 0.0
    while {$needed - $added > 0.08} {
      set cell [expr {[[$iterm getInst] isBlock] ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
      foreach {candidate nominal} {sg13g2_dlygate4sd3_1 0.75 sg13g2_dlygate4sd1_1 0.3} {
        if {![[$iterm getInst] isBlock] && $needed - $added >= $nominal} {
          set cell $candidate
          break
        }
      }
      insert_buffer -load_pins $pin -buffer_cell $cell -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clk_balance -net_name clk_balance_net
      set added [expr {[get_property $pin arrival_max_rise] - $start}]
    }
  }
  set ::spans [dict create]
  lassign [branch_span $root] low high
  puts [format "%s after: %.3f to %.3f ns, %d balance cells removed, %d branches delayed" \
    $clock $low $high [llength $::removals] [llength $::additions]]
}

# Legalization and rerouting, as in the timing rounds
# Antenna diodes for the nets at the SRAMs that this round made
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
puts "ECO clock: $changed cells new or moved"
global_route -end_incremental -congestion_report_file $build/reports/6_eco_clock_congestion.rpt
detailed_route -output_drc $build/reports/6_eco_clock_drc.rpt -verbose 1
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas -report_file $build/reports/6_eco_clock_antennas.txt] == 0} break
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route -output_drc $build/reports/6_eco_clock_drc.rpt -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_db $::env(ECO_OUTPUT)

