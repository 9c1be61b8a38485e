# Functional mode

# Core clock
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# SDRAM clock, divided from the core clock
create_generated_clock -name clk_sdram -source [get_ports clk_core] -divide_by 2 \
  [get_pins u_core/u_test_clock/u_divider/u_out/X]
set_clock_uncertainty -setup 0.25 [get_clocks clk_sdram]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sdram]

create_generated_clock -name sdram_clk -source [get_pins u_core/u_test_clock/u_divider/u_out/X] -divide_by 1 \
  [get_ports sdram_clk]
set_clock_uncertainty -setup 0.25 [get_clocks sdram_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sdram_clk]

# Sample clock and the forwarded byte clocks
create_clock -name clk_afe -period 13.468 [get_ports afe_clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk_afe]
set_clock_uncertainty -hold 0.05 [get_clocks clk_afe]

create_generated_clock -name vout0_clk -source [get_ports afe_clk] -divide_by 1 [get_ports vout0_clk]
create_generated_clock -name vout1_clk -source [get_ports afe_clk] -divide_by 1 [get_ports vout1_clk]
set_clock_uncertainty -setup 0.4 [get_clocks {vout0_clk vout1_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {vout0_clk vout1_clk}]

# Mode
# Both test pins are held low in functional mode, which selects the functional
# clocks at every clock mux and the D input of every scan flop.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# With SCE low a scan flop ignores SCD, but the kit's Liberty checks SCD against
# the clock whatever SCE holds. These checks are switched off here so that the
# chains, which cross clock domains, are not timed as functional paths. The
# shift mode times them.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdf*]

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
set_load 5.0 [get_ports spi_miso]

# AFE data
set_input_delay -clock clk_afe -max 6.0 [get_ports {afe0_d[*] afe1_d[*]}]
set_input_delay -clock clk_afe -min 0.0 [get_ports {afe0_d[*] afe1_d[*]}]

# Video data
set_output_delay -clock vout0_clk -max 5.4 [get_ports {vout0_d[*]}]
set_output_delay -clock vout0_clk -min 0.0 [get_ports {vout0_d[*]}]
set_output_delay -clock vout1_clk -max 5.4 [get_ports {vout1_d[*]}]
set_output_delay -clock vout1_clk -min 0.0 [get_ports {vout1_d[*]}]

# SDRAM
set sdram_outputs [get_ports {sdram_dq[*] sdram_dqm[*] sdram_cke sdram_a[*] sdram_ba[*] sdram_cs_n sdram_ras_n sdram_cas_n sdram_we_n}]
set_output_delay -clock sdram_clk -max 7.5 $sdram_outputs
# The part holds its inputs 1.0 ns after its clock, and the board adds 0.2 ns of skew.
set_output_delay -clock sdram_clk -min -1.2 $sdram_outputs
set_input_delay -clock sdram_clk -max 8.3 [get_ports {sdram_dq[*]}]
set_input_delay -clock sdram_clk -min 0.0 [get_ports {sdram_dq[*]}]

# SPI
set_input_delay -clock clk_core -max 4.2 [get_ports {spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock clk_core -min 0.0 [get_ports {spi_sclk spi_cs_n spi_mosi}]
set_output_delay -clock clk_core -max 4.2 [get_ports spi_miso]
set_output_delay -clock clk_core -min 0.0 [get_ports spi_miso]
# spi_miso changes at most once in an SPI bit, many core cycles apart, and the
# testbench asserts that its register never changes on two consecutive cycles.
set_multicycle_path 2 -setup -to [get_ports spi_miso]
set_multicycle_path 1 -hold -to [get_ports spi_miso]

# Reset
# rst_n is asynchronous and only reaches the reset synchronizers.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between the sample clock and the core clock
# Both directions pass through Gray-coded FIFOs and two-stage synchronizers.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_afe] -to [get_clocks {clk_core clk_sdram}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {clk_core clk_sdram}] -to [get_clocks clk_afe]
set_false_path -hold -from [get_clocks clk_afe] -to [get_clocks {clk_core clk_sdram}]
set_false_path -hold -from [get_clocks {clk_core clk_sdram}] -to [get_clocks clk_afe]
