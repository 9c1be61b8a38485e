# Kit views at the slow and fast corners, and the constraints of a mode

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

if {[llength [[ord::get_db] getLibs]] == 0} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  foreach sram $srams {
    read_lef $sram_views/lef/$sram.lef
  }
}

# Corners
# A session on the forwarded clocks' ports loads one corner only (CORNERS),
# because with both loaded their latency mixes the corners.
set corner_views [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C]]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_views $corner] cells pads sram_corner
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $platform/lib/$pads.lib
  foreach sram $srams {
    read_liberty -corner $corner $sram_views/lib/${sram}_$sram_corner.lib
  }
}

# Constraints of one mode
# A name that matches nothing only warns in OpenSTA, so the warnings are caught
# and turned into an error.
proc read_mode_constraints {mode} {
  sta::redirect_string_begin
  set failed [catch {read_sdc constraints/$mode.sdc} message]
  set warnings [sta::redirect_string_end]
  puts -nonewline $warnings
  if {$failed} {
    error "constraints/$mode.sdc: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $warnings]
  if {$unmatched > 0} {
    error "constraints/$mode.sdc: $unmatched names match nothing"
  }
}

# Forwarded-clock ports out of the repairs
# With both corners in one session, a clock generated on an output port takes
# the slow corner's latency at the fast corner too, so the SDRAM and video port
# paths show misses of several ns that a session with one corner does not, and
# the repairs stall on them. These paths are left out of the repair sessions
# only. They stay in the mode's constraints and are judged one corner at a time.
proc exclude_forwarded_ports {} {
  set outputs [get_ports {sdram_dq[*] sdram_dqm[*] sdram_cke sdram_a[*] sdram_ba[*] sdram_*_n vout0_d[*] vout1_d[*]}]
  set_false_path -to $outputs
  set_false_path -from [get_ports {sdram_dq[*]}]
}
