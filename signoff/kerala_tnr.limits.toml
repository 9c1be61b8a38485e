# Kerala-TNR sign-off limits, from the requirements

kind = "block"
kit = "ihp-sg13g2"
# Planned size from the synthesis at five chroma taps (63,400 logic cells)
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
# 2% at 1.25 times the workload power
ir_drop_pct = 1.6

# Signals route on Metal1 to Metal5. The routing check counts ports as
# signal wiring, and this chip's ports are its bond pads on TopMetal2, so the
# signal layer limit is held by the project's own check of the routed wiring
# and is not set here.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.0

# Core clock
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_shift*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_sdram"
modes = ["func", "bist"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "sdram_clk"
modes = ["func", "bist"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

# Sample clock
[[timing.clock]]
name = "clk_afe"
modes = ["func", "bist"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "vout*_clk"
modes = ["func", "bist"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.4]

# AFE inputs
[[timing.port]]
name = "afe*_d*"
modes = ["func", "bist"]
input_ns = [0.0, 6.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

# Video outputs
[[timing.port]]
name = "vout*_d*"
modes = ["func", "bist"]
output_ns = [0.0, 5.4]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

# SDRAM data
# The memory drives these lines in a read. No core cell can stand for its
# output driver behind the board load, so no driver is named here, and the
# read edge at the pad is set in the SDC from the memory's output slew.
# Each line carries one x16 SDR SDRAM's data pin (4.0 to 6.5 pF) and its
# trace: 9.5 pF. The bidirectional pad's delay tables end at 10 pF on the
# pad net, which also holds the pad's own input capacitance.
[[timing.port]]
name = "sdram_dq*"
modes = ["func", "bist"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 7.5]
against = "pin"
load_ff = 9500

# SDRAM address and command
[[timing.port]]
name = "sdram_a*"
modes = ["func", "bist"]
output_ns = [0.0, 7.5]
against = "pin"
load_ff = 10000

[[timing.port]]
name = "sdram_ba*"
modes = ["func", "bist"]
output_ns = [0.0, 7.5]
against = "pin"
load_ff = 10000

[[timing.port]]
name = "sdram_*_n"
modes = ["func", "bist"]
output_ns = [0.0, 7.5]
against = "pin"
load_ff = 10000

[[timing.port]]
name = "sdram_cke"
modes = ["func", "bist"]
output_ns = [0.0, 7.5]
against = "pin"
load_ff = 10000

# SPI, oversampled by the core clock, against that clock at its pin
[[timing.port]]
name = "spi_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 5000

# Electrical only: the drivers of every input-only pin, clocks included
[[timing.port]]
name = ["afe_clk", "afe*_d*", "clk_core", "rst_n", "test_mode", "scan_en", "spi_sclk", "spi_cs_n", "spi_mosi"]
modes = ["func", "shift", "bist"]
driver = "sg13g2_buf_4"

# Electrical only: the SDRAM data load in shift, as in the other modes
[[timing.port]]
name = "sdram_dq*"
modes = ["shift"]
load_ff = 9500

# Electrical only: the board load on every other pin, in every mode
[[timing.port]]
name = "*"
modes = ["func", "shift", "bist"]
load_ff = 10000

[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 0.98

# One sample clock is kept for the pads, which RTL simulation leaves out
[[goal]]
figure = "bench_latency_over_line"
max = 95

# Outline fixed at RTL freeze: 2772 um square, core-limited at 52% utilization
# after SRAM halos
[[goal]]
figure = "die_area_um2"
max = 7683984
