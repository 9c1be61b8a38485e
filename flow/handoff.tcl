# Hand-off views of the routed chip: abstract LEF, or one corner's timing model

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/kerala_tnr"}]
set out $build/handoff
file mkdir $out
read_db $build/final.odb

if {![info exists ::env(CORNER)]} {
  write_abstract_lef $out/kerala_tnr.lef
  write_verilog $out/kerala_tnr.v
  exit
}

# One corner per session, because with several loaded the faster views take
# the slow corner's delays.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set names [dict create \
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ  {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C} \
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $names $corner] cells pads srams
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $platform/lib/sg13g2_io_$pads.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty $sram_views/lib/${sram}_$srams.lib
}

# The model is written without the board's driver on the inputs, so that the
# integrator's own driver is not counted twice.
set sdc_in [open constraints/func.sdc]
set sdc_out [open $out/func_no_driver.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*(set_driving_cell|set_input_transition)} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $out/func_no_driver.sdc
file delete $out/func_no_driver.sdc

set spef [dict get {slow final_slow.spef typ final.spef fast final_fast.spef} $corner]
if {![file exists $build/$spef]} {
  error "$build/$spef is missing"
}
read_spef $build/$spef
write_timing_model -library_name kerala_tnr_$cells $out/kerala_tnr_$cells.lib
