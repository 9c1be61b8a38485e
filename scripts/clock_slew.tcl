# Clock-tree slew against set_max_transition -clock_path, one mode at one corner

set mode $::env(MODE)
set corner $::env(CORNER)
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/kerala_tnr/final.odb"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "build/signoff/kerala_tnr/parasitics"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set sdc $sdc_dir/$mode.sdc

source [file join [file dirname [info script]] corner_session.tcl]
if {![file exists $sdc]} {
  check_fail "CLOCK SLEW" "$sdc is missing"
}
set source [load_corner "CLOCK SLEW" $corner $db_file $spef_dir]

# Limits as the SDC sets them
# Every set_max_transition call is noted on its way through, so that a limit
# set in a file that the mode's SDC sources is found as well.
set limits {}
rename set_max_transition real_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lmap word $args {expr {[string is double -strict $word] ? $word : [continue]}}] 0]
    set objects [lindex $args end]
    lappend ::limits [list $value [lmap clock [get_clocks -quiet $objects] {get_name $clock}]]
  }
  real_set_max_transition {*}$args
}
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "mode $mode, corner $corner, $sdc, parasitics $source"

if {[llength $limits] == 0} {
  puts "$sdc sets no set_max_transition -clock_path, so there is no limit to measure"
  puts "CLOCK SLEW PASS mode $mode corner $corner (no limit)"
  exit 0
}

# Clock network
# Every pin that a clock reaches, up to and including the register and SRAM
# clock pins: buffers, inverters, gates, muxes and pads. The outside pins of
# a forwarded clock's pad and bond pad are left out, since the board's load
# sets their slew.
set network {}
foreach pin [get_pins -hierarchical *] {
  if {[llength [get_property $pin clocks]] == 0} continue
  if {[get_property $pin lib_pin_name] eq "pad"} continue
  lappend network $pin
}
if {[llength $network] == 0} {
  check_fail "CLOCK SLEW" "no clock network pin found in mode $mode"
}

set failures 0
foreach limit $limits {
  lassign $limit value clocks
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach pin $network {
    set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] > 0 && [llength [lmap clock $pin_clocks {expr {$clock in $clocks ? $clock : [continue]}}]] == 0} {
      continue
    }
    incr count
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $value} {
      if {$failures < 10} {
        puts [format "FAIL %s slew %.3f ns over %.3f ns" [get_full_name $pin] $slew $value]
      }
      incr failures
    }
  }
  puts [format "limit %.3f ns on %s: %d pins, worst %.3f ns at %s" $value \
    [expr {[llength $clocks] ? $clocks : "every clock"}] $count $worst $worst_pin]
  puts "FIGURE clock_slew_${mode}_${corner}_ns [format %.3f $worst]"
}

if {$failures > 0} {
  puts "CLOCK SLEW FAIL ($failures pins) mode $mode corner $corner"
  exit 1
}
puts "CLOCK SLEW PASS mode $mode corner $corner"
