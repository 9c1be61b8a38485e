# Clock insertion delay and skew of one mode at one corner

set mode $::env(MODE)
set corner $::env(CORNER)
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/kerala_tnr/final.odb"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "build/signoff/kerala_tnr/parasitics"}]

# The specification's limits
set insertion_limit 3.5
set skew_limit 0.6

source [file join [file dirname [info script]] corner_session.tcl]
set source [load_corner CLOCK $corner $db_file $spef_dir]

read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Sinks
# Every register and SRAM clock pin, grouped by the clock that reaches it.
# Latency is the arrival at the pin less the edge of its clock, so that a
# staggered shift clock counts from its edge at the clk_core pad. The divider
# register is a node of the clk_sdram tree and its only data path is to
# itself. It is listed separately and is not a sink of clk_core.
set divider_pin [get_pins {u_core/u_test_clock/u_divider/toggle_q$_DFF_PN0_/CLK}]
if {[llength $divider_pin] != 1} {
  check_fail CLOCK "the divider register is missing"
}
set pins [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend pins {*}[get_pins [$inst getName]/A_CLK] {*}[get_pins [$inst getName]/A_BIST_CLK]
  }
}
set sinks [dict create]
set foreign 0
foreach pin [lsort -unique $pins] {
  if {[get_full_name $pin] eq [get_full_name $divider_pin]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  if {[llength $clocks] > 1} {
    if {$foreign < 5} {
      puts "note: [get_full_name $pin] has [llength $clocks] clocks: [lmap clock $clocks {get_name $clock}]"
    }
    incr foreign
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set edge [expr {[string match sg13g2_dll* $master] ? "fall" : "rise"}]
  foreach clock $clocks {
    set edge_time [expr {1e9 * [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]}]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      check_fail CLOCK "no clock arrival at [get_full_name $pin] ('$early', '$late')"
    }
    set early [expr {$early - $edge_time}]
    set late [expr {$late - $edge_time}]
    dict lappend sinks [get_name $clock] [list $early $late [get_full_name $pin]]
  }
}
if {[dict size $sinks] == 0} {
  puts "CLOCK FAIL: no clocked register in mode $mode"
  exit 1
}

# Per domain
# Skew is the latest less the earliest late arrival over a domain's sinks, so
# that the derate on the shared trunk counts once. The spread from the
# earliest early arrival to the latest late one is printed beside it.
puts "mode $mode, corner $corner, parasitics $source"
puts [format "%-12s %6s %9s %9s %7s %7s  %s" domain sinks "min (ns)" "max (ns)" "skew" "spread" "latest sink"]
set failures 0
dict for {clock members} $sinks {
  set by_late [lsort -real -index 1 $members]
  set earliest [lindex $by_late 0]
  set latest [lindex $by_late end]
  set low [lindex $earliest 1]
  set high [lindex $latest 1]
  set skew [expr {$high - $low}]
  set spread [expr {$high - [lindex [lsort -real -index 0 $members] 0 0]}]
  puts [format "%-12s %6d %9.3f %9.3f %7.3f %7.3f  %s" $clock [llength $members] $low $high $skew $spread [lindex $latest 2]]
  if {$corner eq "slow" && $high > $insertion_limit} {
    puts [format "FAIL %s insertion %.3f ns over %.1f ns at %s" $clock $high $insertion_limit [lindex $latest 2]]
    incr failures
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL %s skew %.3f ns over %.1f ns, earliest %s" $clock $skew $skew_limit [lindex $earliest 2]]
    incr failures
  }
  puts "FIGURE clock_insertion_${clock}_${mode}_${corner}_ns [format %.3f $high]"
  puts "FIGURE clock_skew_${clock}_${mode}_${corner}_ns [format %.3f $skew]"
  puts "FIGURE clock_spread_${clock}_${mode}_${corner}_ns [format %.3f $spread]"
}
if {[llength [get_property $divider_pin clocks]] > 0} {
  puts [format "divider register clock pin at %.3f ns (late)" [get_property $divider_pin arrival_max_rise]]
}

# Forwarded clocks at their pins, for the board
foreach clock [all_clocks] {
  foreach source_pin [get_property $clock sources] {
    if {[get_property $source_pin is_port]} {
      set edge_time [expr {1e9 * [lindex [$clock waveform] 0]}]
      set arrival [get_property $source_pin arrival_max_rise]
      if {$arrival ne "" && [get_property $source_pin direction] eq "output"} {
        puts [format "forwarded %-10s at its pin %.3f ns" [get_name $clock] [expr {$arrival - $edge_time}]]
      }
    }
  }
}

if {$failures > 0} {
  puts "CLOCK FAIL ($failures) mode $mode corner $corner"
  exit 1
}
puts "CLOCK PASS mode $mode corner $corner"
