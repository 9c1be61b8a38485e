# Kerala-TNR sign-off configuration
include = "signoff/kerala_tnr.limits.toml"
design = "design.json"

# The decks take over an hour and a half on this die
patience = 3

# The flow's build folder; a trial layout elsewhere is judged with -D flow_build=FOLDER
[vars]
flow_build = "build/kerala_tnr"

[files]
synth = "$flow_build/1_synth.v"
odb = "$flow_build/final.odb"
gds = "$flow_build/final.gds"

# The pad ring's Liberty gives the pads their timing and, in simulation, their models
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Both channels full of moving, noisy video, from the streams' start to the last line checked
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flip-flops and the 16 chains are stitched by the flow after synthesis, and functional mode holds scan_en and test_mode low"

# Pads
# The board loads of the limits lie above the pads' own Liberty limits, and
# within their delay tables.
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "every signal pad drives or receives a board load of 5 to 10 pF, above the pads' own capacitance limits of 0.7 to 2.6 pF and within the range of their delay tables"

# Clock-domain crossings
# Every signal between clk_core, clk_afe and clk_sdram goes through a two-flop
# synchroniser: the Gray-coded FIFO pointers, the toggles of the parameter and
# reset handshakes, the sync-lost toggles, and levels that change at most once a frame.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_lane0.u_formatter.underflow_toggle", "u_core.u_lane0.u_input_fifo.rd_pointer_gray", "u_core.u_lane0.u_input_fifo.wr_pointer_gray", "u_core.u_lane0.u_output_fifo.rd_pointer_gray", "u_core.u_lane0.u_output_fifo.wr_pointer_gray", "u_core.u_lane0.u_param_sync.acknowledge_toggle", "u_core.u_lane0.u_param_sync.request_toggle", "u_core.u_lane0.u_param_sync.return_acknowledge_toggle", "u_core.u_lane0.u_param_sync.return_toggle", "u_core.u_lane0.u_reset_bridge.afe_soft_reset", "u_core.u_lane0.u_reset_bridge.request_core", "u_core.u_lane0.u_sync.frame_locked", "u_core.u_lane0.u_sync.sync_lost_toggle", "u_core.u_lane1.u_formatter.underflow_toggle", "u_core.u_lane1.u_input_fifo.rd_pointer_gray", "u_core.u_lane1.u_input_fifo.wr_pointer_gray", "u_core.u_lane1.u_output_fifo.rd_pointer_gray", "u_core.u_lane1.u_output_fifo.wr_pointer_gray", "u_core.u_lane1.u_param_sync.acknowledge_toggle", "u_core.u_lane1.u_param_sync.request_toggle", "u_core.u_lane1.u_param_sync.return_acknowledge_toggle", "u_core.u_lane1.u_param_sync.return_toggle", "u_core.u_lane1.u_reset_bridge.afe_soft_reset", "u_core.u_lane1.u_reset_bridge.request_core", "u_core.u_lane1.u_sync.frame_locked", "u_core.u_lane1.u_sync.sync_lost_toggle"]
reason = "Gray-coded FIFO pointers, handshake toggles and frame-rate levels, each into its own two-flop synchroniser (specification, clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the asynchronous reset pin reaches each clock domain only through that domain's reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n drives every register reset directly, bypassing the synchronisers, and the tester changes it only while the test clock is stopped"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_lane0.u_param_sync.sent_params", "u_core.u_lane1.u_param_sync.sent_params"]
to = ["u_core.u_lane0.u_param_sync.newest_params", "u_core.u_lane1.u_param_sync.newest_params"]
reason = "the parameter set is held in the core domain while its request toggle crosses, and is taken into the AFE domain only on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_lane0.u_param_sync.return_params", "u_core.u_lane1.u_param_sync.return_params"]
to = ["u_core.u_lane0.u_param_sync.received_params", "u_core.u_lane1.u_param_sync.received_params"]
reason = "the applied parameter set is held in the AFE domain while its return toggle crosses, and is taken into the core domain only on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_lane0.u_input_fifo.storage", "u_core.u_lane1.u_input_fifo.storage", "u_core.u_lane0.u_output_fifo.storage", "u_core.u_lane1.u_output_fifo.storage"]
to = ["u_core.u_lane0.u_input_fifo.rd_data", "u_core.u_lane1.u_input_fifo.rd_data", "u_core.u_lane0.u_output_fifo.rd_data", "u_core.u_lane1.u_output_fifo.rd_data"]
reason = "FIFO words are read only below the synchronised Gray write pointer, so a word is stable for at least two read clocks before it is read"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The limits give no budgets for shift mode, where the tester drives and strobes
# every scan pin within 2 ns of its group's shift edge, sdram_dq 4 to 6 ns after
# group 2's edge, and scan_en 4 to 6 ns after the test clock's edge
# (constraints/shift.sdc).
[[timing.port]]
name = "afe*_d*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "vout*_d*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "sdram_dq*"
modes = ["shift"]
input_ns = [4.0, 6.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "sdram_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "spi_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [4.0, 6.0]

# Benches of the sync-lost bits
[[extra_bench]]
top = "sync_lost_tb"
files = ["tb/spi_host.sv", "tb/sdram_model.sv", "tb/pin_checker.sv", "tb/sync_lost_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=lanes +afe_ns=13.468", "+test=lanes +afe_ns=8.333", "+test=race +lane=0 +afe_ns=8.333",
            "+test=race +lane=1 +afe_ns=13.468", "+test=resets +afe_ns=13.468"]

# Benches of the frame-start, parameter-load, frame hand-over, soft-reset geometry and SPI reset rules
[[extra_bench]]
top = "edge_cases_tb"
files = ["tb/afe_source.sv", "tb/video_checker.sv", "tb/spi_host.sv", "tb/sdram_model.sv", "tb/pin_checker.sv",
         "tb/edge_cases_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=last_lines +lane=0", "+test=last_lines +lane=1 +after=1", "+test=nco_change +lane=0",
            "+test=blank_change +lane=1", "+test=soft_reset_set +lane=0", "+test=soft_reset_set +lane=1",
            "+test=spi_reset +sclk=low", "+test=spi_reset +sclk=high", "+test=first_line_change +lane=0 +lines=6",
            "+test=first_line_change +lane=1 +lines=9", "+test=first_line_set +lane=0 +lines=7", "+test=handover_even",
            "+test=handover_even +lanes=1 +afe_ns=8.333", "+test=handover_odd", "+test=handover_odd +lines=1 +first=6",
            "+test=handover_odd_set +lane=1", "+test=handover_odd_set +lane=0"]
