# Last ECO round, one corner a session: slews and hold at the slow corner, then
# the hold of the SDRAM and video outputs at the fast one

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/kerala_tnr"}]
read_db $::env(ECO_INPUT)
source flow/session.tcl
source flow/macro_diodes.tcl
# The antenna diodes stay off their nets through the repairs.
macro_diodes_detach
source $platform/setRC.tcl
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
read_spef -corner $corners [file rootname $::env(ECO_INPUT)]_$corners.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

proc path_slack {delay args} {
  set slack Inf
  foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

# Pad inputs of the outputs timed against a forwarded clock
# The timing rounds leave these outputs to this round, since repair_timing
# does not handle a path whose capture clock is the data of another output.
set pad_inputs {}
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

# Setup budget
# The slow session records each such pad input's setup slack before its own
# edits, which leave those paths alone, and the fast session spends it.
if {$corners eq "slow"} {
  set budget [open $::env(ECO_BUDGET) w]
  foreach {port pin} $pad_inputs {
    puts $budget "[get_full_name $pin] [path_slack max -through $pin -to $port]"
  }
  close $budget
} else {
  set setup_budget [dict create]
  set budget [open $::env(ECO_BUDGET)]
  foreach {name slack} [read $budget] {
    dict set setup_budget $name $slack
  }
  close $budget
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [get_nets [string map {\\/ /} [$net getName]]]
  }
}
set_dont_touch $clock_nets

# Slews, setup and hold at the slow corner
# The earlier rounds judged the slow corner together with the fast one and with
# nominal parasitics, which left SRAM input pins and a few long nets over
# their slew limits, a few core paths up to 0.6 ns short of setup and one SRAM
# BIST input short of its 0.9 ns hold time. The clock nets stay as the clock
# round left them.
if {$corners eq "slow"} {
  exclude_forwarded_ports
  repair_design -slew_margin 30 -cap_margin 30
  repair_timing -setup -setup_margin 0.15
  repair_timing -hold -hold_margin 0.1
}
# The clock nets and the tree's buffers, held by the earlier rounds too, are
# released again for the antenna diodes that rerouted nets may need.
unset_dont_touch $clock_nets
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}

# Output hold against the forwarded clocks
# The SDRAM chains of the placed layout fall short on a few pads once routed,
# and the video outputs have no chain: in R4 their forwarded clocks left the
# pads up to 0.14 ns after the data at the fast corner (run F4t). Each pad
# input gets short delay cells until its hold slack at the fast corner clears
# the margin, as long as the slow corner's setup slack of the same pad input
# can pay for them.
set added 0
foreach {port pin} [expr {$corners eq "fast" ? $pad_inputs : {}}] {
  set spare [expr {[dict get $setup_budget [get_full_name $pin]] - 0.15}]
  for {set cells 0} {$cells < 8 && $spare > 0.35} {incr cells} {
    if {[path_slack min -through $pin -to $port] > 0.08} break
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
      }
    }
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 -location [list [microns $x] [microns $y]] \
      -buffer_name port_hold -net_name port_hold_net
    set spare [expr {$spare - 0.35}]
    incr added
  }
}
puts "ECO ports: $added output delay cells"

# Legalization
# Unchanged cells are locked, so that only new and resized cells move.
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

# Nets to reroute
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
puts "ECO ports: $changed cells new or moved"
global_route -end_incremental -congestion_report_file $build/reports/6_eco_ports_congestion.rpt

# Detailed route and fill
detailed_route -output_drc $build/reports/6_eco_ports_drc.rpt -verbose 1
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas -report_file $build/reports/6_eco_ports_antennas.txt] == 0} break
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route -output_drc $build/reports/6_eco_ports_drc.rpt -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

if {![design_is_routed]} {
  error "nets are left unrouted"
}

write_db $::env(ECO_OUTPUT)
