# Scan shift and capture mode

# Test clock
create_clock -name clk_core -period 10.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Group shift clocks
# The slot counter opens one group gate per test clock, groups 0 to 3 in turn,
# so each group pulses at 25 MHz a quarter period after the one before.
set gates u_core/u_test_clock
create_generated_clock -name clk_shift0 -source [get_ports clk_core] -edges {1 2 9} [get_pins $gates/u_group_gate0/u_cell/GCLK]
create_generated_clock -name clk_shift1 -source [get_ports clk_core] -edges {3 4 11} [get_pins $gates/u_group_gate1/u_cell/GCLK]
create_generated_clock -name clk_shift2 -source [get_ports clk_core] -edges {5 6 13} [get_pins $gates/u_group_gate2/u_cell/GCLK]
create_generated_clock -name clk_shift3 -source [get_ports clk_core] -edges {7 8 15} [get_pins $gates/u_group_gate3/u_cell/GCLK]
set_clock_uncertainty -setup 0.25 [get_clocks clk_shift*]
set_clock_uncertainty -hold 0.05 [get_clocks clk_shift*]

# Forwarded clocks
# In test mode the SDRAM and byte clock pins carry the group clocks of the
# registers behind them.
create_generated_clock -name sdram_clk -source [get_pins $gates/u_group_gate2/u_cell/GCLK] -master_clock clk_shift2 -divide_by 1 [get_ports sdram_clk]
create_generated_clock -name vout0_clk -source [get_pins $gates/u_group_gate1/u_cell/GCLK] -master_clock clk_shift1 -divide_by 1 [get_ports vout0_clk]
create_generated_clock -name vout1_clk -source [get_pins $gates/u_group_gate2/u_cell/GCLK] -master_clock clk_shift2 -divide_by 1 [get_ports vout1_clk]

# Mode
# test_mode is high for shift and capture. scan_en stays free, so that capture
# paths are timed along with the shift paths.
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports {afe_clk afe0_d[*] afe1_d[*] clk_core rst_n test_mode scan_en spi_sclk spi_cs_n spi_mosi}]
# The memory drives sdram_dq in a read. Its LVTTL outputs swing at 1 to 4 V/ns
# into the board load, which gives 10-90% edges of 2.4 ns at the slow corner's
# 3.0 V and 0.72 ns at the fast corner's 3.6 V.
set_input_transition -max 2.5 [get_ports {sdram_dq[*]}]
set_input_transition -min 0.7 [get_ports {sdram_dq[*]}]
set_load 10.0 [all_outputs]
# One x16 SDRAM data pin and its trace load each data line. The pad's tables
# end at 10 pF on its net, which also holds the pad's own 0.27 pF.
set_load 9.5 [get_ports {sdram_dq[*]}]

# Tester
# Each scan pin is driven and strobed once per shift cycle of the group whose
# chain it serves, 2 ns from that group's edge on either side: chain k runs from
# afe0_d[k] or afe1_d[k-8] to vout0_d[k] or vout1_d[k-8] on group k/4. The other
# pins follow the group of the registers behind them.
proc tester_pins {clock inputs outputs} {
  set_input_delay -clock $clock -max 2.0 [get_ports $inputs]
  set_input_delay -clock $clock -min 0.0 [get_ports $inputs]
  set_output_delay -clock $clock -max 2.0 [get_ports $outputs]
  set_output_delay -clock $clock -min 0.0 [get_ports $outputs]
}

tester_pins clk_shift0 {afe0_d[0] afe0_d[1] afe0_d[2] afe0_d[3]} {vout0_d[0] vout0_d[1] vout0_d[2] vout0_d[3]}
tester_pins clk_shift1 {afe0_d[4] afe0_d[5] afe0_d[6] afe0_d[7] afe0_d[8] afe0_d[9]} {vout0_d[4] vout0_d[5] vout0_d[6] vout0_d[7]}
tester_pins clk_shift2 {afe1_d[0] afe1_d[1] afe1_d[2] afe1_d[3] afe1_d[8] afe1_d[9] spi_sclk spi_cs_n spi_mosi} \
  {vout1_d[0] vout1_d[1] vout1_d[2] vout1_d[3] sdram_dq[*] sdram_dqm[*] sdram_cke sdram_a[*] sdram_ba[*] sdram_cs_n sdram_ras_n sdram_cas_n sdram_we_n spi_miso}
tester_pins clk_shift3 {afe1_d[4] afe1_d[5] afe1_d[6] afe1_d[7]} {vout1_d[4] vout1_d[5] vout1_d[6] vout1_d[7]}

# SDRAM data in
# These pads feed the PHY's read registers directly, whose clock arrives about
# 3.5 ns after group 2's edge, so the tester drives them 4 to 6 ns after that
# edge rather than within 2 ns. They matter only in capture.
set_input_delay -clock clk_shift2 -max 6.0 [get_ports {sdram_dq[*]}]
set_input_delay -clock clk_shift2 -min 4.0 [get_ports {sdram_dq[*]}]

# Scan enable
# scan_en reaches every group and is timed against the test clock itself. The
# tester drives it 4 to 6 ns after the test clock's edge, so that its hold at
# the latest flops of the fast corner and its setup at the earliest clock gates
# of the slow corner both fit into the one test clock period.
set_input_delay -clock clk_core -max 6.0 [get_ports scan_en]
set_input_delay -clock clk_core -min 4.0 [get_ports scan_en]

# Reset
# In test mode rst_n drives the register resets directly and only changes while
# the clock is stopped.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
