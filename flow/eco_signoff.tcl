# Last ECO round on the routed database, in shift mode at the slow corner with
# sign-off's parasitic scaling: slew, capacitance and fanout everywhere, and
# the test-mode reset

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/kerala_tnr"}]
read_db $::env(ECO_INPUT)
set ::env(CORNERS) slow
source flow/session.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_mode_constraints shift
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Parasitics
read_spef [file rootname $::env(ECO_INPUT)]_slow.spef

set block [ord::get_db_block]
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
# In test mode rst_n reaches every register reset within 8 ns, through the
# tree that placement built for fanout.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.1

# Legalization and rerouting, as in the timing rounds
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
