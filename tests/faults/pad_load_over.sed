# Bad input for scripts/pad_load.py: 12 pF on the SDRAM data pins, over the
# 10 pF range of their pads' delay tables
s/^set_load 9.5 \[get_ports {sdram_dq\[\*\]}\]$/set_load 12.0 [get_ports {sdram_dq[*]}]/
