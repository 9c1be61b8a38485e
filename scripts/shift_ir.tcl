# Static IR drop at 1.25 times the shift power, fed from the core supply pads

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/kerala_tnr/final.odb"}]
set activity [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : "build/checks/shift_ir/activity.tsv"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "build/signoff/kerala_tnr/parasitics"}]
set out build/checks/shift_ir
file mkdir $out

# The specification's limit, 2% of 1.2 V on each rail, and its load factor
set limit_mv 24.0
set factor 1.25
set supply 1.2

source [file join [file dirname [info script]] corner_session.tcl]
if {![file exists $activity]} {
  check_fail "SHIFT IR" "$activity is missing"
}
set source [load_corner "SHIFT IR" typ $db_file $spef_dir]
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

# Shift activity
# Each net's toggle density and duty, taken from the scan simulation's VCD,
# goes to every pin on the net. At least 95% of the nets must have one.
set densities [dict create]
set file [open $activity]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name density duty
  dict set densities $name [list $density $duty]
}
close $file
set annotated 0
set missing {}
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] == 0} continue
  set name [string map {\\ ""} [get_full_name $net]]
  if {![dict exists $densities $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $densities $name] density duty
  foreach pin $pins {
    sta::set_power_pin_activity $pin $density $duty
  }
  incr annotated
}
set share [expr {100.0 * $annotated / max(1, $annotated + [llength $missing])}]
puts [format "activity on %d of %d nets (%.1f%%), none for %s" $annotated \
  [expr {$annotated + [llength $missing]}] $share [lrange $missing 0 4]]
if {$share < 95.0} {
  check_fail "SHIFT IR" "activity for only [format %.1f $share]% of the nets"
}

# Set the pad pins still to leave them out of the core load, because the pads
# draw their switching current from the I/O supply.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isPad]} {
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
      sta::set_power_pin_activity $pin 0.0 0.0
    }
  }
}

sta::redirect_string_begin
report_power
set report [sta::redirect_string_end]
puts -nonewline $report
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]} {
  check_fail "SHIFT IR" "no Total line in report_power"
}
puts [format "FIGURE shift_power_mw %.2f" [expr {$total * 1000}]]

# Sources
# One square over each VDD or VSS pad cell, which takes in the ring's
# straps into the pad. The resistance of the pads themselves is left out.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
foreach {net pad_master volts} {VDD sg13g2_IOPadVdd 1.2 VSS sg13g2_IOPadVss 0.0} {
  set sources {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pad_master} continue
    set box [$inst getBBox]
    lappend sources [format "%.3f, %.3f, %.3f, %.2f" [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] [expr {min([$box getDX], [$box getDY]) / $dbu}] $volts]
  }
  if {[llength $sources] < 4} {
    check_fail "SHIFT IR" "[llength $sources] $pad_master pads feed $net, wanted 4"
  }
  set vsrc $out/$net.vsrc
  set file [open $vsrc w]
  puts $file [join $sources \n]
  close $file
  puts "$net fed from [llength $sources] pads ($vsrc)"

  # Drop
  # The grid is resistive and the cell currents are fixed, so the drop at
  # 1.25 times the power is 1.25 times the drop at the simulated power.
  set voltages $out/$net.voltage.csv
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages
  set worst 0.0
  set nodes 0
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
    incr nodes
  }
  close $file
  if {$nodes == 0} {
    check_fail "SHIFT IR" "$voltages holds no node"
  }
  set scaled [expr {1000 * $factor * $worst}]
  puts [format "%s: %.2f mV at the shift power, %.2f mV at %.2f times it, limit %.0f mV (%d nodes)" \
    $net [expr {1000 * $worst}] $scaled $factor $limit_mv $nodes]
  puts [format "FIGURE shift_ir_drop_%s_mv %.2f" $net $scaled]
  if {$scaled > $limit_mv} {
    puts "FAIL $net drop over the limit"
    incr failures
  }
}

# Functional figure from signoff, for comparison
set signoff_report [file dirname $spef_dir]/report.json
if {[file exists $signoff_report]} {
  set text [read [set file [open $signoff_report]]]
  close $file
  if {[regexp {"ir_drop_mv":\s*([0-9.eE+-]+)} $text -> functional]} {
    puts [format "signoff's functional drop: %.2f mV at the workload, %.2f mV at %.2f times it" \
      $functional [expr {$factor * $functional}] $factor]
  }
}

puts "parasitics $source, activity $activity"
if {$failures > 0} {
  puts "SHIFT IR FAIL"
  exit 1
}
puts "SHIFT IR PASS"
