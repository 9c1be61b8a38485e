# Views, database and parasitics of one corner for the project checks

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Cell, pad and SRAM view of each corner, and the name of signoff's SPEF
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}

proc check_fail {label message} {
  puts "$label FAIL: $message"
  exit 1
}

# Reads the views of one corner, the database and its parasitics, and returns
# a line that names the parasitics. These come from the sign-off extraction
# where a full run has written it, and otherwise from the flow.
proc load_corner {label corner db_file spef_dir} {
  global platform corner_views
  if {![dict exists $corner_views $corner]} {
    check_fail $label "no corner '$corner'"
  }
  if {![file exists $db_file]} {
    check_fail $label "$db_file is missing"
  }
  lassign [dict get $corner_views $corner] cell_view pad_view sram_view spef_name
  set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  read_liberty $platform/lib/$cell_view.lib
  read_liberty $platform/lib/$pad_view.lib
  foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_liberty $sram_lib/${sram}_$sram_view.lib
  }
  read_db $db_file

  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set spef $spef_dir/$spef_name.spef
  if {[file exists $spef]} {
    read_spef $spef
    return "extracted by signoff ($spef)"
  }
  source $platform/setRC.tcl
  if {$routed} {
    set scratch build/checks/rcx_[pid].spef
    file mkdir build/checks
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -lef_res
    write_spef $scratch
    read_spef $scratch
    file delete $scratch
    return "extracted by OpenRCX at nominal RC (no signoff SPEF)"
  }
  estimate_parasitics -placement
  return "estimated from placement (the database is not routed)"
}
