# Timing ECO on the routed database, one mode a round

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/kerala_tnr"}]
set mode $::env(MODE)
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

# Parasitics
# Sign-off's own extraction is used in the first round where a sign-off run of
# this routed database has left it, so that the repair works on the slack that
# sign-off judges, and the flow's own extraction of the input otherwise.
set spef_dir build/signoff/kerala_tnr/parasitics
set spefs [dict create slow $spef_dir/slow_1p08V_125C.spef fast $spef_dir/fast_1p32V_m40C.spef]
set signoff_current [expr {$::env(ECO_INPUT) eq "$build/5_route.odb"}]
dict for {corner spef} $spefs {
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(ECO_INPUT)]} {
    set signoff_current 0
  }
}
if {!$signoff_current} {
  set own [file rootname $::env(ECO_INPUT)].spef
  set spefs [dict create slow $own fast $own]
}
dict for {corner spef} $spefs {
  read_spef -corner $corner $spef
}

if {$mode ne "shift"} {
  exclude_forwarded_ports
}

# Clock tree held
# The repairs leave every clock net and its buffers as they are, so that the
# balanced latencies stay as built. The clock gates stay free, so that their
# enables can still be buffered.
set clock_nets {}
set clock_drivers {}
foreach net [[ord::get_db_block] getNets] {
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

# Cells before the edits
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repairs
remove_fillers
global_route -start_incremental

# The margins cover the step from the flow's extraction to sign-off's, which
# left SRAM input pins and a few long nets over their slew limits before.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.06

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
# Every net on a cell that is new, resized or moved loses its wire and is
# routed again.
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
puts "ECO $mode: $changed cells new, resized or moved"
global_route -end_incremental -congestion_report_file $build/reports/6_eco_${mode}_congestion.rpt

# Detailed route and fill
# Rerouted long nets can break the antenna rule again.
detailed_route -output_drc $build/reports/6_eco_${mode}_drc.rpt -verbose 1
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas -report_file $build/reports/6_eco_${mode}_antennas.txt] == 0} break
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route -output_drc $build/reports/6_eco_${mode}_drc.rpt -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_db $::env(ECO_OUTPUT)
