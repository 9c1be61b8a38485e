# Scan chains by placement, sourced by place.tcl after global placement

# Group of each scan flop
# A register's clock is traced back to its group gate, through inferred gates,
# buffers and the test-mode input of the clock muxes.
proc clock_group {inst} {
  set iterm [$inst findITerm CLK]
  for {set step 0} {$step < 50} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    if {[regexp {u_group_gate(\d)\\?/u_cell$} [$source getName] -> group]} {
      return $group
    }
    set master [[$source getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set iterm [$source findITerm CLK]
    } elseif {[string match sg13g2_mux2* $master]} {
      set iterm [$source findITerm A1]
    } else {
      set iterm [$source findITerm A]
    }
  }
  return ""
}

set block [ord::get_db_block]
set groups [dict create 0 {} 1 {} 2 {} 3 {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set group [clock_group $inst]
  if {$group eq ""} {
    error "no group clock reaches [$inst getName]"
  }
  dict lappend groups $group $inst
}

# Order
# Each group is walked in rows of 40 um, west to east and back, and cut into
# four chains of equal length, so that every chain covers one part of the
# group's area. A chain runs from its end nearer the scan-in pad, which keeps
# the pad's path to the first flop short.
proc scan_in_pad {k} {
  return [expr {$k < 8 ? "u_pad_afe0_d$k" : "u_pad_afe1_d[expr {$k - 8}]"}]
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

set band [expr {40 * [$block getDbUnitsPerMicron]}]
set chains {}
dict for {group members} $groups {
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set count [llength $ordered]
  for {set i 0} {$i < 4} {incr i} {
    set chain [lrange $ordered [expr {$i * $count / 4}] [expr {($i + 1) * $count / 4 - 1}]]
    set pad [$block findInst [scan_in_pad [expr {4 * $group + $i}]]]
    lassign [$pad getLocation] pad_x pad_y
    if {[distance [lindex $chain end] $pad_x $pad_y] < [distance [lindex $chain 0] $pad_x $pad_y]} {
      set chain [lreverse $chain]
    }
    lappend chains $chain
  }
  puts "Group $group: $count scan flops"
}

# A chain must not end on the first stage of a synchronizer, whose output may
# be metastable in capture. Such a flop trades places with the last flop before
# it that is not one, since the stages of a pointer's bits often lie together.
set adjusted {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  set other $end
  while {$other > 0 && [string match */sync_stage0* [[lindex $chain $other] getName]]} {
    incr other -1
  }
  if {$other != $end} {
    set last [lindex $chain $end]
    lset chain $end [lindex $chain $other]
    lset chain $other $last
  }
  lappend adjusted $chain
}
set chains $adjusted

# Connections
# Chain k takes afe0_d[k] or afe1_d[k-8] and ends on u_scan_out_mux/u_mux<k>,
# whose tie cell is then removed.
proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $q connect $net
  }
  return [$q getNet]
}

for {set k 0} {$k < 16} {incr k} {
  set chain [lindex $chains $k]
  set pad [scan_in_pad $k]
  set net [[sta::sta_to_db_pin [get_pins $pad/p2c]] getNet]
  foreach inst $chain {
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $net
    set net [output_net $inst]
  }

  set mux_input [sta::sta_to_db_pin [get_pins u_core/u_scan_out_mux/u_mux$k/A1]]
  set tie_net [$mux_input getNet]
  $mux_input disconnect
  $mux_input connect $net
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "Chain $k: [llength $chain] flops, from $pad to u_mux$k"
}
