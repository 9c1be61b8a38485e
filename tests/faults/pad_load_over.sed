# Bad input for scripts/pad_load.py: 12 pF on the SDRAM data pins, over the
# 10 pF range of their pads' delay tables
/^set_load 10.0 \[all_outputs\]$/a set_load 12.0 [get_ports {sdram_dq[*]}]
