# AFE trees in shift mode, on the routed database at the slow corner

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/kerala_tnr"}]
read_db $::env(ECO_INPUT)
set ::env(CORNERS) slow
source flow/session.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_mode_constraints shift
set_propagated_clock [all_clocks]
read_spef -corner slow [file rootname $::env(ECO_INPUT)]_slow.spef
set block [ord::get_db_block]

# In shift an AFE clock mux passes its group's clock, which reaches the mux
# later than the AFE clock does. The tree stage balanced each AFE tree against
# that offset at placement, and routed it came out larger (R12: lane 1's AFE
# registers at 3.528 ns in clk_shift2, whose other registers end at 3.265 ns).
# The balance cells that the tree stage put into an AFE tree are therefore
# taken out again, top down, until the tree's latest register is back at the
# target. Every limit below is the specification's, less 0.1 ns for the
# reroute.
set target_insertion 3.40
set target_skew 0.50
set max_fanout 8

proc latency {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  set clock [lindex $clocks 0]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late]} {
    return ""
  }
  return [list [get_name $clock] [expr {$late - 1e9 * [lindex [$clock waveform] 0]}]]
}

proc sta_pin {iterm} {
  return [get_pins "[string map {\\/ /} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc is_sink {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[$inst isBlock] || [string match sg13g2_*df* $master] || [string match sg13g2_dll* $master]}]
}

# Sinks and balance cells below each AFE mux
set afe_sinks [dict create]
set removed {}
foreach cell [get_cells u_core/u_test_clock/u_afe_mux*/u_cell] {
  set mux [sta::sta_to_db_inst $cell]
  set above [dict create]
  set sinks {}
  set todo [list [list [[$mux findITerm X] getNet] {}]]
  while {[llength $todo] > 0} {
    lassign [lindex $todo 0] net path
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_sink $inst]} {
        lappend sinks [list $iterm $path]
        continue
      }
      set below $path
      if {[string match clk_balance* [$inst getName]]} {
        lappend below $inst
      }
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend todo [list [$output getNet] $below]
        }
      }
    }
  }

  # Arrival of each sink, and the earliest register of its clock elsewhere
  set estimates {}
  set clock ""
  foreach sink $sinks {
    lassign $sink iterm path
    set measured [latency [sta_pin $iterm]]
    if {$measured eq ""} continue
    lassign $measured clock late
    lappend estimates [list $iterm $path $late]
    dict set afe_sinks [$iterm getInst] 1
  }
  if {$clock eq ""} {
    error "[$mux getName]: no clocked register below the mux in shift"
  }
  set earliest 1e9
  set latest_rest 0
  set clock_pins [all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend clock_pins {*}[get_pins [string map {\\/ /} [$inst getName]]/A_CLK] \
        {*}[get_pins [string map {\\/ /} [$inst getName]]/A_BIST_CLK]
    }
  }
  foreach pin $clock_pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[dict exists $afe_sinks $inst]} continue
    set measured [latency $pin]
    if {$measured eq "" || [lindex $measured 0] ne $clock} continue
    set earliest [expr {min($earliest, [lindex $measured 1])}]
    set latest_rest [expr {max($latest_rest, [lindex $measured 1])}]
  }
  set target [expr {min($target_insertion, $earliest + $target_skew)}]
  set latest [tcl::mathfunc::max {*}[lmap estimate $estimates {lindex $estimate 2}]]
  puts [format "%s: %d registers in %s up to %.3f ns, the clock's others %.3f to %.3f ns, target %.3f ns" \
    [$mux getName] [llength $estimates] $clock $latest $earliest $latest_rest $target]

  # Removal, top down along the latest register's path
  # A cell's delay is taken as its arrival step. Its input net must stay within
  # the fanout limit once it takes the cell's loads.
  set saving [dict create]
  set barred [dict create]
  while {1} {
    set worst ""
    set worst_late 0
    foreach estimate $estimates {
      lassign $estimate iterm path late
      foreach inst $path {
        if {[dict exists $saving $inst]} {
          set late [expr {$late - [dict get $saving $inst]}]
        }
      }
      if {$late > $worst_late} {
        set worst_late $late
        set worst $path
      }
    }
    if {$worst_late <= $target} break
    set choice ""
    foreach inst $worst {
      if {[dict exists $saving $inst] || [dict exists $barred $inst]} continue
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm X] getNet]
      set fanout [expr {[llength [$input_net getITerms]] - 2 + [llength [$output_net getITerms]] - 1}]
      if {$fanout > $max_fanout} {
        dict set barred $inst 1
        continue
      }
      set choice $inst
      break
    }
    if {$choice eq ""} {
      puts [format "%s: latest register at %.3f ns, no balance cell left on its path" [$mux getName] $worst_late]
      break
    }
    set step [expr {[get_property [sta_pin [$choice findITerm X]] arrival_max_rise]
      - [get_property [sta_pin [$choice findITerm A]] arrival_max_rise]}]
    dict set saving $choice $step
    lappend removed $choice
    puts [format "%s: %s (%s, %.3f ns) taken out, latest register then %.3f ns" [$mux getName] [$choice getName] \
      [[$choice getMaster] getName] $step [expr {$worst_late - $step}]]
  }
}

# Edits
remove_fillers
global_route -start_incremental
foreach inst $removed {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  set held [$input_net isDoNotTouch]
  $inst setDoNotTouch 0
  foreach net [list $input_net $output_net] {
    $net setDoNotTouch 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  foreach iterm [$output_net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  $input_net setDoNotTouch $held
}
puts "ECO AFE clock: [llength $removed] balance cells taken out"
global_route -end_incremental -congestion_report_file $build/reports/6_eco_afe_congestion.rpt

detailed_route -output_drc $build/reports/6_eco_afe_drc.rpt -verbose 1
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas -report_file $build/reports/6_eco_afe_antennas.txt] == 0} break
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route -output_drc $build/reports/6_eco_afe_drc.rpt -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_db $::env(ECO_OUTPUT)
