# Timing at the pins for the board or tester, one mode at one corner

set mode $::env(MODE)
set corner $::env(CORNER)
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/kerala_tnr/final.odb"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "build/signoff/kerala_tnr/parasitics"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]

source [file join [file dirname [info script]] corner_session.tcl]

if {$mode ni {func shift bist}} {
  check_fail BOARD "no mode '$mode'"
}
if {![file exists $sdc_dir/$mode.sdc]} {
  check_fail BOARD "$sdc_dir/$mode.sdc is missing"
}

# Require the sign-off extraction at this corner, because a board is laid out
# from these figures. The estimates of load_corner count as a failure.
if {[dict exists $corner_views $corner]} {
  set spef_file $spef_dir/[lindex [dict get $corner_views $corner] 3].spef
  if {![file exists $spef_file]} {
    check_fail BOARD "$spef_file is missing"
  }
}
set parasitics [load_corner BOARD $corner $db_file $spef_dir]
if {![string match "extracted by signoff*" $parasitics]} {
  check_fail BOARD "no signoff SPEF for corner $corner in $spef_dir ($parasitics)"
}

read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

# Interfaces
# Each entry: name, direction, reference pin, ports. Every port of the chip
# must be in an interface, a forwarded or board clock, the reset, or a static
# or unused pin.
set sdram_outputs {sdram_dq[*] sdram_dqm[*] sdram_cke sdram_a[*] sdram_ba[*] sdram_cs_n sdram_ras_n sdram_cas_n sdram_we_n}
if {$mode eq "shift"} {
  set interfaces [list \
    [list scan_in0   in  clk_core {afe0_d[0] afe0_d[1] afe0_d[2] afe0_d[3]}] \
    [list scan_in1   in  clk_core {afe0_d[4] afe0_d[5] afe0_d[6] afe0_d[7]}] \
    [list scan_in2   in  clk_core {afe1_d[0] afe1_d[1] afe1_d[2] afe1_d[3]}] \
    [list scan_in3   in  clk_core {afe1_d[4] afe1_d[5] afe1_d[6] afe1_d[7]}] \
    [list scan_out0  out clk_core {vout0_d[0] vout0_d[1] vout0_d[2] vout0_d[3]}] \
    [list scan_out1  out clk_core {vout0_d[4] vout0_d[5] vout0_d[6] vout0_d[7]}] \
    [list scan_out2  out clk_core {vout1_d[0] vout1_d[1] vout1_d[2] vout1_d[3]}] \
    [list scan_out3  out clk_core {vout1_d[4] vout1_d[5] vout1_d[6] vout1_d[7]}] \
    [list scan_en    in  clk_core {scan_en}] \
    [list afe0_d_msb in  clk_core {afe0_d[8] afe0_d[9]}] \
    [list afe1_d_msb in  clk_core {afe1_d[8] afe1_d[9]}] \
    [list sdram_dq   in  clk_core {sdram_dq[*]}] \
    [list sdram_out  out clk_core $sdram_outputs] \
    [list spi_in     in  clk_core {spi_sclk spi_cs_n spi_mosi}] \
    [list spi_miso   out clk_core {spi_miso}]]
  set forwarded {sdram_clk clk_core vout0_clk clk_core vout1_clk clk_core}
  set board_clocks {clk_core}
  set static_pins {test_mode}
  # afe_clk is deselected at both AFE clock muxes in test mode.
  set unused_pins {afe_clk}
} else {
  set interfaces [list \
    [list afe0_d     in  afe_clk   {afe0_d[*]}] \
    [list afe1_d     in  afe_clk   {afe1_d[*]}] \
    [list sdram_dq   in  sdram_clk {sdram_dq[*]}] \
    [list spi_in     in  clk_core  {spi_sclk spi_cs_n spi_mosi}] \
    [list vout0_d    out vout0_clk {vout0_d[*]}] \
    [list vout1_d    out vout1_clk {vout1_d[*]}] \
    [list sdram_out  out sdram_clk $sdram_outputs] \
    [list spi_miso   out clk_core  {spi_miso}]]
  set forwarded {sdram_clk clk_core vout0_clk afe_clk vout1_clk afe_clk}
  set board_clocks {clk_core afe_clk}
  set static_pins {test_mode scan_en}
  set unused_pins {}
}
set reset_pins {rst_n}

set failures {}

# Every port accounted for
set listed [dict create]
foreach entry $interfaces {
  lassign $entry name direction reference patterns
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    lappend failures "$name: no port matches '$patterns'"
  }
  foreach port $ports {
    dict lappend listed [get_full_name $port] $direction
  }
}
foreach name [concat [dict keys $forwarded] $board_clocks $static_pins $unused_pins $reset_pins] {
  dict lappend listed $name other
}
foreach port [lsort -unique [concat [all_inputs] [all_outputs]]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set expected [dict get {input in output out bidirect {in out}} $direction]
  if {![dict exists $listed $name]} {
    lappend failures "$name ($direction) is in no interface"
  } elseif {[dict get $listed $name] ne "other" && [lsort [dict get $listed $name]] ne $expected} {
    lappend failures "$name ($direction) is listed as [dict get $listed $name]"
  }
}

# Clocks, reset, static and unused pins
foreach name $board_clocks {
  set defined 0
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      if {[get_full_name $pin] eq $name} {
        set defined 1
      }
    }
  }
  if {!$defined} {
    lappend failures "$name: no clock is defined on it in $mode"
  }
}
foreach name $reset_pins {
  if {[llength [find_timing_paths -path_delay max -from [get_ports $name]]] == 0} {
    lappend failures "$name: no constrained path in $mode"
  }
}
set statics {}
foreach name $static_pins {
  set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]]
  if {$value ni {0 1}} {
    lappend failures "$name: not held by case analysis in $mode"
  } else {
    lappend statics $name $value
  }
}
foreach name $unused_pins {
  if {[llength [find_timing_paths -from [get_ports $name]]] > 0} {
    lappend failures "$name: listed as unused, but has timed paths in $mode"
  }
}

# Worst path through one port for each path group, read from the timer
# report. Each keeps the ideal launch and capture edges, the network delay of
# the launch and capture clocks, the external delay of the SDC and the slack.
proc path_reports {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full -digits 4
  set text [sta::redirect_string_end]
  set blocks {}
  foreach line [split $text "\n"] {
    if {[string match "Startpoint:*" $line]} {
      lappend blocks [dict create]
      set side launch
      continue
    }
    if {[llength $blocks] == 0} {
      continue
    }
    set figures [lindex $blocks end]
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> delay time clock]} {
      if {[dict exists $figures launch_edge]} {
        set side capture
      }
      dict set figures ${side}_edge $time
      dict set figures ${side}_clock $clock
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay]} {
      dict set figures ${side}_network $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]?\s*input external delay} $line -> delay]} {
      dict set figures external $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+output external delay} $line -> delay]} {
      # The report gives the output delay with the sign it takes in the required time.
      dict set figures external [expr {-$delay}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      dict set figures slack $slack
    }
    lset blocks end $figures
  }
  foreach figures $blocks {
    foreach key {launch_edge capture_edge launch_clock capture_clock launch_network capture_network external slack} {
      if {![dict exists $figures $key]} {
        return {}
      }
    }
  }
  return $blocks
}

# An SDC clock that is not defined on the reference pin (the group clocks of
# shift mode start at their clock gates) counts its edge from the end of its
# insertion delay, which is moved back to the pin here.
proc reference_offset {clock reference network} {
  foreach pin [get_property [get_clocks $clock] sources] {
    if {[get_full_name $pin] eq $reference} {
      return 0.0
    }
  }
  return $network
}

# Input setup and hold, output clock-to-output
# For every path, with T the capture edge less the launch edge:
#   setup at the pin = T - input max delay - setup slack, which is the time
#     the SDC leaves the chip less the part of it the chip does not need
#   hold at the pin = input min delay - hold slack - T, so a negative hold
#     means the data may change before the edge
#   latest change = input max delay + setup slack, after the launching edge,
#     which is the tester's view where one pin feeds groups with other edges
#   clock-to-output max = T - output max delay - setup slack
#   clock-to-output min = T - output min delay + hold slack
# All of them count from the reference clock's edge at its pin. Uncertainty,
# derate and reconvergence credit stay in the slack, so the figures are those
# the chip is timed against.
set results {}
set constants {}
foreach entry $interfaces {
  lassign $entry name direction reference patterns
  set worst [dict create]
  foreach port [get_ports -quiet $patterns] {
    set port_name [get_full_name $port]

    # Outputs that synthesis tied to a constant have no path to time.
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$direction eq "out" && $value in {0 1}} {
      lappend constants $port_name $value
      continue
    }

    set figures {}
    if {$direction eq "in"} {
      set late [path_reports -path_delay max -from $port]
      set early [path_reports -path_delay min -from $port]
      foreach report $late {
        dict with report {
          set offset [reference_offset $launch_clock $reference $launch_network]
          lappend figures setup_ns max [expr {$capture_edge - $launch_edge - $external - $slack - $offset}] $external $slack
          lappend figures latest_change_ns min [expr {$external + $slack + $offset}] $external $slack
        }
      }
      foreach report $early {
        dict with report {
          set offset [reference_offset $launch_clock $reference $launch_network]
          lappend figures hold_ns max [expr {$external - $slack - ($capture_edge - $launch_edge) + $offset}] $external $slack
        }
      }
    } else {
      set late [path_reports -path_delay max -to $port]
      set early [path_reports -path_delay min -to $port]
      foreach report $late {
        dict with report {
          set offset [reference_offset $capture_clock $reference $capture_network]
          lappend figures clock_to_output_max_ns max [expr {$capture_edge - $launch_edge - $external - $slack + $offset}] $external $slack
        }
      }
      foreach report $early {
        dict with report {
          set offset [reference_offset $capture_clock $reference $capture_network]
          lappend figures clock_to_output_min_ns min [expr {$capture_edge - $launch_edge - $external + $slack + $offset}] $external $slack
        }
      }
    }
    if {[llength $late] == 0 || [llength $early] == 0} {
      lappend failures "$port_name: no [expr {$direction eq "in" ? "input" : "output"}] delay or no timed path in $mode"
      continue
    }

    foreach {label choice value external slack} $figures {
      if {[dict exists $worst $label]} {
        set held [lindex [dict get $worst $label] 0]
        if {($choice eq "max" && $value <= $held) || ($choice eq "min" && $value >= $held)} {
          continue
        }
      }
      dict set worst $label [list $value $port_name $external $slack]
    }
  }
  foreach label {setup_ns hold_ns latest_change_ns clock_to_output_min_ns clock_to_output_max_ns} {
    if {[dict exists $worst $label]} {
      lassign [dict get $worst $label] value port_name external slack
      lappend results [list $name $label $value $port_name $reference $external $slack]
    }
  }
}

# Forwarded clocks
# Delay from the source clock's pad to the forwarded clock's pin, early and
# late, counted from the edge that the forwarded clock takes from its source.
foreach {clock_name source_pad} $forwarded {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] != 1 || [get_full_name [lindex [get_property $clock sources] 0]] ne $clock_name} {
    lappend failures "$clock_name: no forwarded clock of that name on its pin in $mode"
    continue
  }
  set port [lindex [get_property $clock sources] 0]
  set edge_time [expr {1e9 * [lindex [$clock waveform] 0]}]
  set early [get_property $port arrival_min_rise]
  set late [get_property $port arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    lappend failures "$clock_name: no clock arrival at its pin"
    continue
  }
  set period [expr {1e9 * [$clock period]}]
  lappend results [list $clock_name delay_min_ns [expr {$early - $edge_time}] $clock_name $source_pad "" ""]
  lappend results [list $clock_name delay_max_ns [expr {$late - $edge_time}] $clock_name $source_pad "" ""]
  lappend results [list $clock_name period_ns $period $clock_name $source_pad "" ""]
}

# Report
puts "mode $mode, corner $corner, database $db_file, parasitics $parasitics"
puts [format "%-11s %-23s %9s  %-14s %-10s %8s %8s" interface figure ns "worst pin" reference "SDC" slack]
foreach result $results {
  lassign $result name label value pin reference budget slack
  set budget_text [expr {$budget eq "" ? "" : [format %.3f [expr {$budget + 0.0}]]}]
  set slack_text [expr {$slack eq "" ? "" : [format %.3f $slack]}]
  puts [format "%-11s %-23s %9.3f  %-14s %-10s %8s %8s" $name $label $value $pin $reference $budget_text $slack_text]
}
foreach result $results {
  lassign $result name label value
  puts [format "BOARD %s %s %s %s %.3f" $corner $mode $name $label [expr {$value + 0.0}]]
}
foreach {name value} $constants {
  puts [format "BOARD %s %s %s constant %s" $corner $mode $name $value]
}
foreach {name value} $statics {
  puts [format "BOARD %s %s %s static %s" $corner $mode $name $value]
}
foreach result $results {
  lassign $result name label value pin reference budget slack
  if {$slack ne "" && $slack < 0} {
    puts [format "note: %s %s misses its budget by %.3f ns at %s" $name $label [expr {-$slack}] $pin]
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "BOARD TIMING FAIL ([llength $failures]) mode $mode corner $corner"
  exit 1
}
puts "BOARD TIMING DONE mode $mode corner $corner"
