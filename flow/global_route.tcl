# Global route and antenna repair

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/kerala_tnr"}]
read_db $build/4_1_ports.odb
source flow/session.tcl
source flow/macro_diodes.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Layers
# Metal1 carries the follow-pin rails and the cells' own pins. Clock nets run
# on Metal4 and Metal5 only, which puts the spine on Metal5 along the south band
# and on Metal4 through the strip gaps, and keeps every tree off the crowded
# lower layers. The lower layers are derated more because the cell pins crowd
# Metal2 and the pin escapes crowd Metal3, which keeps the detailed router's
# work short.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

file mkdir $build/reports
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# Repair with the routed wire lengths
estimate_parasitics -global_routing
exclude_forwarded_ports
repair_design
repair_timing -setup -setup_margin 0.0 -max_passes 200
repair_timing -hold -hold_margin 0.03

# Antenna diodes at the SRAMs' inputs and at the gates that their outputs drive
macro_diodes
detailed_placement

# The whole design is routed again, because the incremental route after the
# repairs ends with overflow where a full one does not.
global_route -congestion_iterations 100 -congestion_report_file $build/reports/5_1_congestion_repair.rpt -verbose

# Antennas
# The margin leaves room for the detours that the detailed router adds.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $build/reports/5_1_antennas.txt
global_connect

# Timing at global route
estimate_parasitics -global_routing
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "func %-4s setup WNS %7.3f ns, TNS %9.3f ns, hold WNS %7.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_checks -corner slow -path_delay max -from [all_registers] -to [all_registers] -group_path_count 1 -format end
report_checks -corner fast -path_delay min -from [all_registers] -to [all_registers] -group_path_count 1 -format end

write_db $build/5_1_grt.odb
