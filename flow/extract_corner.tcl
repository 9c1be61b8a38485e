# Parasitics of a routed stage at one corner, for the single-corner ECO rounds

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/kerala_tnr"}]
set stage $::env(STAGE)
read_db $build/$stage.odb
source flow/session.tcl

# The kit's rules are nominal. Sign-off takes the slow corner's capacitance
# 12% above them and the fast corner's 12% below, and the ECO rounds that fix
# its last misses must see the same.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set factor [dict get {slow 1.12 fast 0.88} $::env(CORNER)]
adjust_rc -cc_factor $factor -gndc_factor $factor
write_spef $build/${stage}_$::env(CORNER).spef
