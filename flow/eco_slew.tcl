# Slew round on the routed database, at the slow corner with sign-off's
# parasitic scaling

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/kerala_tnr"}]
read_db $::env(ECO_INPUT)
set ::env(CORNERS) slow
source flow/session.tcl
source flow/macro_diodes.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
read_spef [file rootname $::env(ECO_INPUT)]_slow.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [get_nets [string map {\\/ /} [$net getName]]]
  }
}
set_dont_touch $clock_nets

# SRAM inputs with margin
# The round before buffers the SRAM inputs that are over their limit in its
# own session, but the nets that its repair_design splits are routed only
# afterwards. In R7 one of them, A_DIN[20] of lane 0's reference buffer, came
# out at 1.03 ns against 0.595 ns behind a buf_1 whose wire runs around strip
# S2. Here the routed nets are measured, and an SRAM input is held to 85% of
# its 0.595 ns, because the next extraction reads them again.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [get_pins "[string map {\\/ /} [$inst getName]]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > 0.85 * 0.595} {
      lappend sram_pins $iterm
    }
  }
}

# Other pins over their limit
set report $build/reports/6_eco_slew.rpt
report_check_types -max_slew -violators -digits 3 > $report
set weak_nets {}
set stream [open $report]
foreach line [split [read $stream] \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} continue
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$inst isBlock] || [string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  if {[lsearch -exact $weak_nets $net] < 0} {
    lappend weak_nets $net
  }
}
close $stream

# The slews above were measured with the antenna diodes on their nets. They stay
# off through the buffering, so that a buffer takes no diode as a load and each
# diode follows its SRAM pin onto the new net at it.
macro_diodes_detach

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# An SRAM input gets a buffer at its pin and any other net a buffer beside its
# driver, as in the round before.
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  insert_buffer -load_pins [get_pins [string map {\\/ /} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]] \
    -buffer_cell sg13g2_buf_4 -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name slew_pin -net_name slew_pin_net
}
set buffered 0
foreach net $weak_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [get_pins "[string map {\\/ /} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || [[$driver getInst] isBlock]} continue
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_8 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name slew_net -net_name slew_net_net
  incr buffered
}
puts "ECO slew: [llength $sram_pins] SRAM inputs and $buffered nets buffered"

# Legalization and rerouting, as in the timing rounds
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
puts "ECO slew: $changed cells new or moved"
global_route -end_incremental -congestion_report_file $build/reports/6_eco_slew_congestion.rpt
detailed_route -output_drc $build/reports/6_eco_slew_drc.rpt -verbose 1
# repair_antennas may put a diode on a clock net, which the session holds
# as don't-touch only for the timing repairs.
unset_dont_touch $clock_nets
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas -report_file $build/reports/6_eco_slew_antennas.txt] == 0} break
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route -output_drc $build/reports/6_eco_slew_drc.rpt -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_db $::env(ECO_OUTPUT)
