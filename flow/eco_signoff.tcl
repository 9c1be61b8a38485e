# Last ECO round on the routed database, in shift mode at the slow corner with
# sign-off's parasitic scaling: slew, capacitance and fanout everywhere, and
# the test-mode reset

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/kerala_tnr"}]
read_db $::env(ECO_INPUT)
set ::env(CORNERS) slow
source flow/session.tcl
source flow/macro_diodes.tcl
# The antenna diodes stay off their nets through the repairs.
macro_diodes_detach
source $platform/setRC.tcl
set ::clock_tree_built 1
read_mode_constraints shift
set_propagated_clock [all_clocks]
# In test mode rst_n reaches every register reset through the buffer chains
# that placement built for fanout, which differ from layout to layout: 8.91 ns
# on R3 (run F3), 7.32 ns on R4 (run F4t), against the SDC's 8.0 ns. This round
# repairs the path against 6.5 ns, so that a layout's chain cannot reach the
# SDC's bound.
set_max_delay 6.5 -ignore_clock_latency -from [get_ports rst_n]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Parasitics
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

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# Repairs
repair_design -slew_margin 15 -cap_margin 15

# Slew left by repair_design
# repair_design leaves some single long nets of weak gates over the limit (R4:
# an o21ai_1 driving 330 um at 3.49 ns against 2.51 ns) and some SRAM inputs
# over their 0.595 ns. An SRAM input gets a buffer at its pin, so that the long
# wire ends on a standard cell's input. Any other net over its limit gets a
# buffer beside its driver, which then drives the wire.
set report $build/reports/6_eco_signoff_slew.rpt
report_check_types -max_slew -violators -digits 3 > $report
set sram_pins {}
set weak_nets {}
set stream [open $report]
foreach line [split [read $stream] \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} continue
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  if {[$inst isBlock]} {
    lappend sram_pins $iterm
  } elseif {[lsearch -exact $weak_nets $net] < 0} {
    lappend weak_nets $net
  }
}
close $stream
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
puts "ECO sign-off: [llength $sram_pins] SRAM inputs and $buffered nets buffered for slew"

repair_timing -setup -setup_margin 0.1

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
puts "ECO sign-off: $changed cells new, resized or moved"
global_route -end_incremental -congestion_report_file $build/reports/6_eco_signoff_congestion.rpt
detailed_route -output_drc $build/reports/6_eco_signoff_drc.rpt -verbose 1
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas -report_file $build/reports/6_eco_signoff_antennas.txt] == 0} break
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route -output_drc $build/reports/6_eco_signoff_drc.rpt -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_db $::env(ECO_OUTPUT)
