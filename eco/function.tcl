# Functional ECO on the release 1.1 layout: adds the patched RTL's logic from
# the netlist difference, places it in free sites and routes what it touches

package require json

set build $::env(ECO_BUILD)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patch [json::json2dict [read [open $::env(ECO_PATCH)]]]

# Start cells
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getLocation]
}
set names [open $build/start_cells.txt w]
foreach name [dict keys $start_cells] {
  puts $names $name
}
close $names

remove_fillers
global_route -start_incremental

# Netlist names as the layout spells them
proc layout_name {name} {
  if {[string index $name 0] ne "\\"} {
    return $name
  }
  return [string map {/ \\/ [ \\[ ] \\]} [string range $name 1 end]]
}

proc layout_inst {name} {
  set inst [[ord::get_db_block] findInst [layout_name $name]]
  if {$inst eq "NULL"} {
    error "no instance [layout_name $name] in the layout"
  }
  return $inst
}

# The repair rounds leave clock nets dont_touch in the database
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc detach {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

# New registers
# Every register of the layout is a scan flop, so the new ones are too.
set new_registers {}
set register_outputs [dict create]
foreach register [dict get $patch registers] {
  set name [layout_name [dict get $register name]]
  set inst [odb::dbInst_create $block [master sg13g2_sdfrbpq_1] $name]
  set net [odb::dbNet_create $block [layout_name [dict get $register output]]]
  [$inst findITerm Q] connect $net
  dict set register_outputs [dict get $register name] $net
  lappend new_registers $inst
}

# Nets of the copied gates
set eco_nets [dict create]
set tie_count 0
set new_gates {}
proc source_net {reference} {
  global eco_nets register_outputs block tie_count new_gates
  if {[dict exists $reference net]} {
    set name [dict get $reference net]
    if {![dict exists $eco_nets $name]} {
      dict set eco_nets $name [odb::dbNet_create $block "eco_net[string map {\\ {} / _ [ _ ] _ $ _} $name]"]
    }
    return [dict get $eco_nets $name]
  }
  if {[dict exists $reference new_register]} {
    return [dict get $register_outputs [dict get $reference new_register]]
  }
  if {[dict exists $reference constant]} {
    set cell [expr {[dict get $reference constant] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set inst [odb::dbInst_create $block [master $cell] "eco_tie_[incr tie_count]"]
    set net [odb::dbNet_create $block "eco_tie_net_$tie_count"]
    [$inst findITerm [expr {[dict get $reference constant] ? "L_HI" : "L_LO"}]] connect $net
    lappend new_gates $inst
    return $net
  }
  if {[dict exists $reference port]} {
    error "a copied gate reads the port [dict get $reference port], which only a pad reaches"
  }
  set inst [layout_inst [dict get $reference instance]]
  set iterm [$inst findITerm [dict get $reference pin]]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "eco_net_[$inst getName]_[dict get $reference pin]"]
  }
  return [$iterm getNet]
}

# Copied gates
foreach gate [dict get $patch cells] {
  set name "eco[string map {\\ {} / _ [ _ ] _ $ _} [dict get $gate name]]"
  set inst [odb::dbInst_create $block [master [dict get $gate master]] $name]
  dict for {pin reference} [dict get $gate connections] {
    attach [$inst findITerm $pin] [source_net $reference]
  }
  lappend new_gates $inst
}

# Register data and reset inputs
foreach register [dict get $patch registers] inst $new_registers {
  dict for {pin reference} [dict get $register inputs] {
    if {$pin eq "RESET_B"} continue
    attach [$inst findITerm $pin] [source_net $reference]
  }
}

# Changed register inputs
# The old input net keeps its other loads. Where it has none left, its driver
# and the gates behind it that feed nothing else are removed below.
set released {}
foreach reconnection [dict get $patch reconnections] {
  set iterm [[layout_inst [dict get $reconnection instance]] findITerm [dict get $reconnection pin]]
  lappend released [[$iterm getNet] getName]
  detach $iterm
  attach $iterm [source_net [dict get $reconnection source]]
}

# Placement targets
# Each new cell starts at the mean of the placed cells that it connects to,
# and new cells that connect only to new cells follow them.
proc connected_points {inst locations} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $locations $other_inst]} {
        lappend points [dict get $locations $other_inst]
      } elseif {[$other_inst getPlacementStatus] ne "NONE" && [$other_inst getPlacementStatus] ne "UNPLACED"} {
        lappend points [$other_inst getLocation]
      }
    }
  }
  return $points
}

set new_cells [concat $new_registers $new_gates]
set locations [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    set points [connected_points $inst $locations]
    if {[llength $points] == 0} continue
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set locations $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $new_cells {
  if {![dict exists $locations $inst]} {
    error "[$inst getName] connects to nothing placed"
  }
  $inst setLocation {*}[dict get $locations $inst]
  $inst setPlacementStatus PLACED
}

# Clock, reset and scan enable of the new registers
# Each register joins a leaf net of its own clock, taken from the registers
# that share its clock in the patched netlist, at the nearest leaf driver that
# drives fewer than eight pins. The reset and scan enable come the same way
# from the nearest register of that set.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc nearest_net {candidates point} {
  set best ""
  set best_distance 0
  foreach net $candidates {
    if {[pin_count $net] >= 8} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set d [distance [[$driver getInst] getLocation] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no net with room among [llength $candidates] candidates"
  }
  return $best
}

proc reset_source {net} {
  for {set step 0} {$step < 30} {incr step} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

foreach register [dict get $patch registers] inst $new_registers {
  set point [$inst getLocation]
  set templates [lmap name [dict get $register clock_templates] {layout_inst $name}]
  set clock_nets [lsort -unique [lmap template $templates {[$template findITerm CLK] getNet}]]
  set clock_net [nearest_net $clock_nets $point]
  attach [$inst findITerm CLK] $clock_net

  set reset [dict get [dict get $register inputs] RESET_B]
  if {![dict exists $reset instance]} {
    error "the reset of [$inst getName] is not a gate of the layout"
  }
  set reset_root [layout_name [dict get $reset instance]]
  set reset_nets {}
  foreach template $templates {
    set net [[$template findITerm RESET_B] getNet]
    if {[reset_source $net] eq $reset_root} {
      lappend reset_nets $net
    }
  }
  if {[llength $reset_nets] == 0} {
    error "no register beside [$inst getName] has its reset"
  }
  attach [$inst findITerm RESET_B] [nearest_net [lsort -unique $reset_nets] $point]

  set enable_nets [lsort -unique [lmap template $templates {[$template findITerm SCE] getNet}]]
  attach [$inst findITerm SCE] [nearest_net $enable_nets $point]
  puts "ECO register [$inst getName]: clock [$clock_net getName]"
}

# Dead logic
# A released net with no loads left goes, with its driver and its antenna
# diodes, and so on back while a gate feeds nothing else.
proc loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    lappend loads $iterm
  }
  return $loads
}

set removed_cells 0
set rerouted [dict create]
set queue $released
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [loads $net]] > 0 || [llength [$net getBTerms]] > 0} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master] || [string match sg13g2_dfr* $master] || [string match sg13g2_slgcp* $master]} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input isSpecial] || $input eq $net} continue
    lappend queue [$input getName]
    dict set rerouted [$input getName] 1
  }
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst} {
      puts "ECO removed [$other getName] ([[$other getMaster] getName])"
      odb::dbInst_destroy $other
      incr removed_cells
    }
  }
  puts "ECO removed [$inst getName] ($master)"
  odb::dbInst_destroy $inst
  dict unset rerouted [$net getName]
  odb::dbNet_destroy $net
  incr removed_cells
}

# Legalization
# Start cells are locked, so that only the new cells move, into free sites.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [$inst getLocation]} {
    error "start cell $name moved"
  }
}

# Scan chains
# A new register goes into the chain of its own shift group next to the
# nearest scan flop of that group: it takes that flop's output as scan data
# and passes it on. A first synchroniser stage never becomes a chain's end.
proc scan_next {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match *u_scan_out_mux* [[$iterm getInst] getName]]} {
      return $iterm
    }
  }
  return ""
}

foreach register [dict get $patch registers] inst $new_registers {
  set point [$inst getLocation]
  set group_clock [[$inst findITerm CLK] getNet]
  set best ""
  set best_distance 0
  foreach template [lmap name [dict get $register clock_templates] {layout_inst $name}] {
    set next [scan_next $template]
    if {$next eq ""} continue
    if {[string match *u_scan_out_mux* [[$next getInst] getName]] && [string match *sync_stage0* [$inst getName]]} continue
    set d [distance [$template getLocation] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $template
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no scan flop of the clock of [$inst getName] to join"
  }
  set next [scan_next $best]
  set net [[$best findITerm Q] getNet]
  attach [$inst findITerm SCD] $net
  detach $next
  attach $next [[$inst findITerm Q] getNet]
  dict set rerouted [$net getName] 1
  puts "ECO scan [$inst getName]: after [$best getName], before [[$next getInst] getName]"
}

# Nets to route
# Every net on a new cell, and every net that lost or gained a pin, is routed
# again. The rest keep their wires.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] 1
    }
  }
}
foreach name $released {
  if {[$block findNet $name] ne "NULL"} {
    dict set rerouted $name 1
  }
}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO function: [llength $new_cells] cells added, $removed_cells removed, [dict size $rerouted] nets to route"
global_route -end_incremental -congestion_report_file $build/reports/6_function_congestion.rpt

# Detailed route and fill
detailed_route -output_drc $build/reports/6_function_drc.rpt -verbose 1
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas -report_file $build/reports/6_function_antennas.txt] == 0} break
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route -output_drc $build/reports/6_function_drc.rpt -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_db $::env(ECO_OUTPUT)
