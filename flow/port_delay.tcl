# Hold delay on the SDRAM outputs, one corner a session

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/kerala_tnr"}]
read_db $::env(PORT_INPUT)
source flow/session.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc min_slack {args} {
  set slack Inf
  foreach path [find_timing_paths {*}$args -path_delay min -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

proc driver_location {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    }
  }
}

# test_mode fanout
# Every mode holds test_mode by case analysis, so repair_design never sees its
# net, which runs from one input pad to the clock muxes and scan-out muxes all
# over the core. It is repaired here with the case taken off.
if {$corners eq "slow"} {
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
}

# SDRAM output hold
# The forwarded sdram_clk leaves through a pad that is about 2.5 ns slower
# into the board load than the data pads, so data and command change before
# the clock edge reaches the SDRAM. A chain of delay cells right ahead of each
# pad's input, data and enable alike, moves them past the hold window. The
# delay cells are nearly three times slower at the slow corner, where the
# same paths have only about 7 ns of setup slack, so the fast corner's chain
# ends in short steps just past a small margin.
set margin 0.15
set long_step 0.25
set added 0
set outputs [get_ports {sdram_dq[*] sdram_dqm[*] sdram_cke sdram_a[*] sdram_ba[*] sdram_*_n}]
foreach port $outputs {
  set pad_name ""
  foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
    set pad_name [[$iterm getInst] getName]
  }
  foreach input {c2p c2p_en} {
    set pin [get_pins -quiet $pad_name/$input]
    if {[llength $pin] == 0} continue
    for {set cells 0} {$cells < 24} {incr cells} {
      set slack [min_slack -through $pin -to $port]
      if {$slack > $margin} break
      set cell [expr {$slack < $margin - $long_step ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
      insert_buffer -load_pins $pin -buffer_cell $cell -location [driver_location $pin] \
        -buffer_name port_hold -net_name port_hold_net
      incr added
    }
  }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
set setup Inf
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1] {
  set setup [expr {min($setup, [get_property $path slack])}]
}
puts [format "%s: %d delay cells; SDRAM outputs setup %.3f ns, hold %.3f ns" $corners $added $setup [min_slack -to $outputs]]
write_db $::env(PORT_OUTPUT)
