# Final database, DEF and netlists for sign-off and LVS

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/kerala_tnr"}]
read_db $::env(SOURCE_DB)

# Supply connections
# Every cell added since the grid, fill included, is tied to the core rails.
# global_connect passes over don't-touch cells, which left the divider's clock
# buffer of R15 on no supply net, so those with an open supply pin are released
# for it.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend held $inst
      break
    }
  }
}
foreach inst $held {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "finish: [llength $held] don't-touch cells tied to the rails"
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/final.odb
write_def $build/final.def

# Netlists
# final.v is the netlist for simulation and timing. The LVS netlist keeps the
# supply pins and the physical cells, because the layout has both.
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_lvs.v
