# Kerala-TNR

Kerala-TNR is a two-channel analog-HD comb decoder and motion-adaptive temporal
noise reducer for DVR boards, built as one flat chip in IHP SG13G2. Each channel
takes 720p30 composite video from a 10-bit AFE at 74.25 MS/s, separates luma and
chroma with a three-line adaptive comb, demodulates the chroma against the burst,
filters each pixel toward the previous frame by a motion-dependent factor, and
sends 8-bit BT.656-style 4:2:2 to the recorder. The previous frame of both
channels sits in an external 16-bit SDR SDRAM at 4 bits per pixel. The core runs
at 120 MHz with ten single-port SRAMs inside a 100-pad ring.

![Routed chip of release 1.5, run R16: standard cells in green, the four SRAM strips, the supply grid and the clock spine and distribution in red inside the 100-pad ring](doc/images/kerala_tnr_routed.png)

The picture was written by `scripts/layout_picture.py` (the commands of
`make picture-final`, at b5c7130) from the final database of R16, the release
1.5 layout. The clock trees and the placement density of the same layout are
in `runs/r16_clock.png` and `runs/r16_density.png`.

The RTL in `rtl/` was frozen at commit 369938d (specification, section RTL
freeze). Release 1.3 holds the sync-lost change of release 1.2 and four
repairs, release 1.4 repairs the hand-over from one frame to the next, and
release 1.5 makes that hand-over hold on the shortest legal lines. Each of
them is laid out again from synthesis.

## Releases

Each release is named by a commit, since tags do not land here. Release 1.0
is 306ae6d, which carries its records; its layout was built from 7180c8c, and
the commits between change no design input. Release 1.1 is 6c5f591, whose
`make signoff` built R8. Release 1.2 is f801b1b, whose `make signoff` builds
R8 and then the ECO E1 with the scripts in `eco/`. Release 1.3 is d64fedd,
whose `make signoff` builds R13 from `rtl/`, release 1.4 is d81dd7b,
whose `make signoff` builds R15, and release 1.5 is 07f4e0b, whose `make
signoff` builds R16. A release's design is rebuilt by
checking out its commit and running `make signoff`. The ECO scripts of
release 1.2 stay in `eco/`, outside `make` and CI, and run at f801b1b.

| Release | Commit | Layout and sign-off | Verdict | Changes |
|---|---|---|---|---|
| 1.0 | 306ae6d | R6, F6, F6r (`runs/route-6.rst`) | not signed off: SIGNOFF FAIL, and the own clock report failed (3.659 ns insertion, 0.697 ns skew at the slow corner) | first release |
| 1.1 | 6c5f591 | R8, F8, F8r (`runs/route-7.rst`) | signed off: SIGNOFF PASS (F8), own checks 10 of 10 passed; release bars SIGNOFF PASS (F8r) | clock trees rebuilt at the tree stage, 9.5 pF on `sdram_dq`, a slew round after the last ECO round |
| 1.2 | f801b1b | E1, F10, F10r (`runs/eco-1.rst`) | signed off: SIGNOFF PASS (F10), own checks 10 of 10 passed; release bars SIGNOFF PASS (F10r) | sticky sync-lost bits `STATUS[15:14]`, as a functional ECO on the release 1.1 database |
| 1.3 | d64fedd | R13, F13, F13r (`runs/route-8.rst`, `runs/route-9.rst`) | signed off: SIGNOFF PASS (F13), own checks 10 of 10 passed; release bars SIGNOFF PASS (F13r) | last lines of a frame kept across the frame start, shadow load at the frame start entry, free-running line length, SPI frames cut by `rst_n` ignored, qualified entry for the returned parameter set; laid out again from `rtl/`, with clock gate copies at the tree stage, an AFE clock stage and last timing rounds after the ECO rounds |
| 1.4 | d81dd7b | R14, R15, F16 (`runs/route-10.rst`) | signed off: SIGNOFF PASS (F16), own checks 10 of 10 passed; release bars not run | comb slots in turn across frame starts and the line parameters loaded after the old frame drains (a change of `FIRST_ACTIVE_LINE` to 0), the valid-bit rule after a clear written down; laid out again from `rtl/`, with port hold, shift setup and the divider's clock buffer in the last rounds |
| 1.5 | 07f4e0b | R16, F17, F17r (`runs/route-11.rst`) | signed off: SIGNOFF PASS (F17), own checks 10 of 10 passed, by one `make signoff` in a clean checkout; release bars SIGNOFF PASS (F17r) | buffer halves in turn across frame starts, and every stage behind the line memory takes its frame's set by the parity each sample carries, so the hand-over holds at `H = 2A + 8`; hand-over runs at `CHROMA_TAPS` 13 in `make test`; laid out again from `rtl/` |

Release 1.1 changes these against 1.0:

- The tree stage builds every clock net within the fanout limit of 8, gives
  each clock gate a two-level tree of its own beside it, drives the gates from
  their taps directly, and gives each clock mux a distribution fed from the
  group gate's output. The routed rebalance is the last edit of any clock net
  (specification, section Clock distribution).
- `sdram_dq` carries 9.5 pF of board load in every mode, as the locked limits
  now give it, and the pad-capacitance row is gone from `signoff/pending`.
- A slew round on the routed database after the last ECO round
  (`flow/eco_slew.tcl`), because F7 found one SRAM input at 1.03 ns.
- `make signoff SIGNOFF_FLAGS=--record` records the figures in
  `runs/signoff.csv`.

**Release 1.1 is signed off.** `make signoff SIGNOFF_FLAGS=--record` in a
checkout of 6c5f591 gave SIGNOFF PASS (F8, 28 checks passed) and passed all
ten own checks, and `signoff/pending` is empty. Its layout R8 is R7, built by
`make signoff` from a clean checkout of 6b7f9d8 at 8 threads with nothing
else on the machine, with the slew round of 6c5f591 added in the same
checkout: that commit changed no earlier stage's inputs, so `make` redid only
the slew round, finishing and the stream. F7, the sign-off run of R7, found
one SRAM input over its slew limit and was stopped (`runs/route-7.rst`).
`signoff run --release` on R8 after F8 ended, alone (F8r), gave SIGNOFF PASS
with 29 checks passed, the record check among them. The commits after 6c5f591 change
documents, run records, `runs/signoff.csv` (recorded by F8) and
`signoff/pending`.

Release 1.2 changes these against 1.1, as an ECO on R8's database
(specification, section Release 1.2 ECO):

- `STATUS[14]` and `STATUS[15]` are sticky sync-lost bits of lane 0 and
  lane 1, set by a loss of sync that ends frame lock and cleared by writing 1
  or by `rst_n` (`doc/interface.rst`). The RTL and bench changes are the
  patches `eco/sync_lost_rtl.patch` and `eco/sync_lost_tb.patch`.
- `eco/netlist_difference.py` finds what the patched netlist adds (12
  registers, 88 gates, and new cones for the read data of `STATUS[15:14]`),
  `eco/function.tcl` places and routes it on R8 without moving a start cell,
  and release 1.1's repair rounds run again through `eco/round.tcl`.
- `signoff/kerala_tnr_eco.toml` signs it off, with a `[frozen]` table and
  goals on the cells added, removed and moved. `make signoff` builds 1.1's
  database, then the ECO, and signs off the ECO's layout. `make handoff`
  writes the ECO's views.

**Release 1.2 is signed off.** `make signoff SIGNOFF_FLAGS=--record` in a
clean checkout of f801b1b gave SIGNOFF PASS on `signoff/kerala_tnr_eco.toml`
(F10, 29 checks passed, `frozen` and the ECO's goals among them: 133 cells
added, 32 removed, none moved) and passed all ten own checks on the ECO's
layout E1. `signoff run --release` after it, alone (F10r), gave SIGNOFF PASS with 30 checks passed, the record check among them.
`signoff/pending` is empty.

Not done as asked: that checkout's `build` was R8's build folder, which held
R8 and E1, not an empty one. Every stage of 1.1 and of the ECO was up to date
by its digests, so `make` redid only the patched sources, the placement
timing, the floorplan check and the early run before the sign-off. E1 itself
was built in that folder while other runs shared the machine. A rebuild of
1.1 from an empty folder (R9) matched R8 byte for byte in every database from
the grid to the `shift` round, but the global route's, and was stopped there
to leave the machine to F10 (`runs/eco-1.rst`). The commits after f801b1b
change documents, run records, `runs/signoff.csv` (recorded by F10) and an
informational line of the shift IR check.

Release 1.3 changes these against 1.2 (specification, section Revisions since
RTL freeze), and its layout is built again from synthesis (R12, finished as R13):

- A frame start lets the last lines of the frame before finish: the line
  memory reader drops its lines only in soft reset and while the lane is not
  frame locked.
- The core-side shadow registers load as the frame start entry leaves the
  input FIFO, so line 0 is demodulated with a new `NCO_INCREMENT` or
  `BLANK_LEVEL` from its first sample.
- A free-running output line (soft reset or not frame locked) takes a new
  `ACTIVE_LENGTH` at the same line reference as the rest of the set.
- The SPI port ignores a frame that `rst_n` cut, or whose `spi_cs_n` fell
  during `rst_n`, until `spi_cs_n` rises (`doc/interface.rst`).
- The returned parameter set (`u_param_sync.return_params`) is listed as a
  qualified crossing into `received_params`, not as a synchronizer.
- The sync-lost change of release 1.2 is part of `rtl/` and `tb/`, and the
  tree stage gives a clock gate whose registers spread over more than 600 um
  a copy for each part of them (specification, section Clock distribution).
- `tb/edge_cases_tb.sv` holds eight runs, one or two for each repair, each of
  which fails on release 1.2. They run in the coverage and mutants checks as
  an extra bench, since the main bench already has the twelve runs that the
  signoff command allows.
- After the ECO rounds, `flow/eco_afe_clock.tcl` takes out the balance cells
  that leave an AFE tree late in `shift`, and `flow/eco_last.tcl` repairs
  setup at the slow corner by sizing and hold at the fast corner in `func`
  and `shift`, each round on the extraction of its own input. F12, the
  sign-off of R12 without them, missed setup by 0.121 ns, and the own clock
  report read 3.528 ns and 0.613 ns for `clk_shift2` (`runs/route-9.rst`).
- `make mutant-proofs` proves three of the surviving mutants equivalent to
  the RTL and shows a fourth mutant of the same register to differ.

**Release 1.3 is signed off.** `make signoff SIGNOFF_FLAGS=--record` in a
checkout of d64fedd gave SIGNOFF PASS (F13, 29 checks passed, DRC with the
extra rules in 4030 s and LVS in 1562 s) and passed all ten own checks, and
`signoff/pending` is empty. `runs/signoff.csv` holds F13's figures.
`signoff run --release` on R13 after F13, alone (F13r, at 8ac906a), gave
SIGNOFF PASS with 30 checks passed, the record check among them. `make
handoff` was not run on R13.

Not done as asked: R13 was not built from an empty folder. Its folder held
R10 and R11, and `make gds` redid every stage from synthesis when the RTL
changed (R12 at 80e26da, `runs/route-8.rst`). R12's last rounds ran in the
next job at 839b8f2, whose flow inputs equal 80e26da's, and R13 added the AFE
stage and the last rounds at d64fedd, after the sign-off round, so the slew
round, finishing and the stream were redone (`runs/route-9.rst`). F12, the
sign-off of R12, failed on setup alone (-0.121 ns, five endpoints) and was
stopped in DRC. Two earlier layouts were stopped as well: R10, whose single
clock gate for a lane's 268 new line-parameter registers put the latest
register at 3.985 ns at the tree stage, and R11, whose placement missed the
scan balance (782 to 863 flops) and the 52% utilization of the floorplan
check.

The commits after d64fedd and before release 1.4's change documents, run
records and `runs/signoff.csv` (recorded by F13).

Release 1.4 changes these against 1.3 (specification, section Revisions since
RTL freeze), and its layout is built again from synthesis (R14, finished as
R15):

- The comb's line slots are taken in turn across frame starts, and the burst
  angles are filed under the same slots. A frame whose first active line
  follows the last one at once, as after a change of `FIRST_ACTIVE_LINE` to 0,
  no longer writes into the slots of the lines that the reader still needs.
- Behind the line memory the next frame's core-side set and `ACTIVE_START`
  waited until the frame before had left the pipeline. Release 1.5 replaces
  that wait, which emptied the output FIFO on the shortest lines.
- `tb/edge_cases_tb.sv` holds three more runs (`first_line_change` on both
  lanes with the last line in slot 1 and 0, and `first_line_set` with new
  `ACTIVE_START`, `HUE`, `LUMA_GAIN` and `NCO_INCREMENT`), each of which fails
  on release 1.3.
- The valid bits of the frame buffers: after a clear of a lane's bits only a
  frame that starts later can set one (specification, section Reference
  storage, and `doc/sdram_schedule.rst`).
- The last rounds give the outputs timed against a forwarded clock delay cells
  after the AFE stage, size up the buffers on failing shift setup paths at
  the slow corner, and clock the divider's register through a buffer of its
  own (`runs/route-10.rst`).
- The floorplan check holds a placement at 53.8% (R14 places at 53.7%).

**Release 1.4 is signed off.** At d81dd7b, in the checkout that holds R15,
`make flow-ci` passed, `signoff run signoff/kerala_tnr.toml --record` gave
SIGNOFF PASS (F16, 29 checks passed, DRC with the extra rules in 3733 s and
LVS in 1432 s), and `make own-checks`, run beside it on F16's parasitics,
passed all ten own checks. These are the commands of `make signoff`, run side
by side rather than one after the other. `signoff/pending` is empty and
`runs/signoff.csv` holds F16's figures. `make handoff` wrote R15's views. The
release bars (`signoff run --release`) were not run on R15.

Not done as asked: R15 was not built from an empty folder. R14 was, by `make
gds` in a clean clone of 105b910, through the fast `func` last round. R15 is
R14's folder without its last rounds, finishing and sign-off, in which `make
gds` at 17b6b94 redid the stages from the last rounds on, and at 51a508d
finishing and the stream. Its slow `func` last round was kept by date from a
try at d7fe15c whose `func` path is the same (`runs/route-10.rst`). F14, the
sign-off of R14, failed on shift setup (-0.250 ns) and one clock-pin slew at
the typical corner (160 ps), and F15 on a supply pin of the divider's new
buffer, and was stopped. The commits after d81dd7b and before release 1.5's
change documents and run records.

Release 1.5 changes these against 1.4 (specification, section Revisions since
RTL freeze), and its layout is built again from synthesis (R16):

- Active lines take the reference and write buffer halves in turn across
  frame starts, as they take the comb slots. A frame whose first active line
  follows an even last line at once no longer takes that line's half before
  the line is processed, so the line keeps its reference, is written back to
  its own frame's buffer and is not dropped.
- Every sample carries its frame's parity from the line reader to the
  temporal filter, and each stage behind the line memory takes the shadow or
  the set of the frame before (`line_params`) by that parity, with the
  demodulator's start phase kept the same way. The new frame's first line no
  longer waits for the frame before to drain, so the output FIFO keeps its
  fill across the hand-over at `H = 2A + 8`, with `CHROMA_TAPS` 5 or 13 and
  any `afe_clk` up to `clk_core`.
- `tb/edge_cases_tb.sv` holds the runs `handover_even`, `handover_even_set`
  and `handover_odd` at `H = 2A + 8`, which fail on release 1.4, and
  `handover_odd_set`, which also gives the changed lane a new filter set.
  `make edge-cases` (`scripts/edge_cases.sh`) builds the bench with
  `CHROMA_TAPS` 13 and runs them there, and `make test` includes it
  (`runs/route-11.rst`).
- The floorplan check holds a placement at 54.2% (R16 places at 54.1%).

**Release 1.5 is signed off.** `make signoff SIGNOFF_FLAGS=--record` in a
clean clone of b5c7130 with an empty build folder, at 12 threads, built R16
from synthesis, passed `make flow-ci`, gave SIGNOFF PASS (F17, 29 checks
passed, DRC with the extra rules in 4343 s and LVS in 1533 s) and passed all
ten own checks. `signoff/pending` is empty and `runs/signoff.csv` holds F17's
figures. The commits from b5c7130 to 07f4e0b add the tests, `make test`'s
hand-over step, the mutant patch's line numbers, the pictures and the record,
and change no design, constraint or flow input. `make handoff` wrote R16's
views, and `signoff run --release` on R16 at 07f4e0b, alone (F17r), gave
SIGNOFF PASS with 30 checks passed, the record check among them.

Not met: the requirements' 52% utilization after SRAM halos at placement. The
52% rule sized the locked outline for the frozen netlist. Release 1.3's
registers took the same outline to 53.4% (R10), release 1.4's frame hand-over
to 53.7% (R14), and release 1.5's second set at each stage to 54.1% (R16).
The floorplan check holds a placement at 54.2% (specification, section RTL
freeze).

Known weaknesses: the runs of `edge_cases_tb`, the hand-over runs among them,
are an extra bench. The coverage and mutants checks run them at `CHROMA_TAPS`
5 and `make edge-cases` at 13, but the bench and gate-simulation checks and
the release bars do not, since the main bench already has the twelve runs
that the signoff command allows. The hand-over run with one active line a
frame passes on release 1.4 too, so no run shows the write-back cancelled at
such a hand-over. At 74.25 MHz with both lanes, release 1.4 failed only 2 of
the 16 changes of `handover_even`, since the miss depends on the phase of the
two clocks. Of the new set selects, only the filter's chroma table was shown
to need its run (`handover_odd_set`, against a mutant that M16 drew); the
other fields were not each tried. Two surviving mutants have no proof and no
stronger test: `in_burst` kept through a soft reset (`burst_phase`), whose
proof was stopped undecided, and `diff_slot` without reset, which was proved
only on a copy of the comb's stages (`runs/route-9.rst`). The thinnest margins
are hold at the fast corner, +0.030 ns (F17), setup in `func`, +0.062 ns from
lane 0's frame-lock synchronizer into the line reader (F17), and `clk_core`'s
skew, 0.533 ns against 0.6 ns (own).

**Since release 1.5 (not released).** Release 1.5's GDS breaks the antenna
ratio of 200 on SRAM inputs when the metal and gates inside the SRAMs are
counted, which the signoff command's antenna check (`check_antennas` on the
database, where an SRAM is its LEF abstract) does not see. The flow now puts
an antenna diode beside every SRAM input, in a band of rows that begins one
row away from the pin edge, and at every gate that an SRAM output drives
(`flow/macro_diodes.tcl`, specification, section Floorplan); the ECO rounds
take these diodes off their nets while they repair and then put each back on
the net that reaches its pin. The own check `make antenna-gds` counts the
ratios on the GDS, each driver or diode from the metal that joins it (`make
antenna-case` shows it failing on a bad input, in `make test`). It stands in
where the signoff command's antenna check cannot see inside a macro. The
latest layout, R18, is not signed off (`runs/route-13.rst`): the kit's deck on
strips at the pin edges finds none of the DRC faults of F18 (D18f), LVS
passes (L19) and the strict antenna count passes at 202.3 at most (A18f), but
the signoff command's timing run on it (F19t) misses setup by 0.106 ns on
lane 1's filter step register, the floorplan check fails on 17 diodes that
`repair_antennas` put into the halos, and the full signoff run was not run on
it. Release 1.5 (07f4e0b) stays the released design, and its layout has the
antenna faults above.

## Targets and results

Every figure comes from the run named beside it (`runs/runs.rst`). R16 is the
release 1.5 layout and F17 the signoff command's run on it, both from one
`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of b5c7130. "own"
marks the project's scripts (`make own-checks`, run by the same `make
signoff` after F17) on R16 with F17's parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `func` and `bist`, slow corner | 8.333 ns, 0.25 ns uncertainty | +0.062 ns (lane 0's frame-lock synchronizer into the line reader), TNS 0 | F17 |
| Setup, `shift`, slow corner | 10 ns test clock, 40 ns groups | +0.370 ns (`scan_en` into a clock gate's test enable), TNS 0 | F17 |
| Hold, every mode, slow and fast corners | 50 ps uncertainty | +0.030 ns (fast, every mode, a data pin of lane 1's write buffer), +0.091 ns (slow) | F17 |
| SDRAM read capture, slow corner | 8.3 ns input delay | met; the layout needs the data 8.62 ns after `sdram_clk` | F17, own |
| Insertion delay from the pad, slow corner | 3.5 ns in every mode (aim 3.35 ns) | 3.289 ns (`clk_core`), 3.289 ns (`clk_shift1`), 3.328 ns (`clk_shift2`), 2.845 ns (`clk_afe`), 3.241 ns (`clk_sdram`); 2.092 ns typical | own |
| Skew per domain, slow corner | 0.6 ns in every mode (aim 0.50 ns) | 0.533 ns (`clk_core`), 0.481 ns (`clk_shift2`), 0.392 ns (`clk_afe`), 0.203 ns (`clk_sdram`); 0.309 ns typical | own |
| Port-register skew, clock-pin slew | sign-off's limits | every item passes, port skew 0.247 ns | F17 |
| Slew, capacitance, fanout, board loads | Liberty, SDC, fanout 8 | every item passes, 9.5 pF on `sdram_dq` | F17 |
| Hold buffers | 8% of cell area | 1.17% (1125 cells) | own |
| Static IR, workload x1.25 | 24 mV per rail (2%) | 6.74 mV VDD, 6.12 mV VSS | F17 |
| Static IR, shift power x1.25 | 24 mV per rail | 6.31 mV VDD, 5.17 mV VSS | own |
| Workload power | no limit; drives the IR check | 122.4 mW | F17 |
| TM2.bR spacing | 5 um over 50 um | no violation | own |
| Lane throughput | one sample per core cycle | 1.000 samples per cycle, in a simulation of the logic with `afe_clk` equal to `clk_core` (burst run) | F17 (bench) |
| Latency over one line | 96 sample clocks | 80 sample clocks over one line | F17 (bench) |
| Gate simulation, final netlist | every run from random starts | 24 of 24 | F17 |
| Bench, coverage, mutants | every run; 90% lines and branches; 26 of 30 and 14 of 20 | 12 runs, and the 5 runs of `sync_lost_tb` and 17 of `edge_cases_tb`, pass; 96.9% lines and 94.2% branches by the main bench alone, 99.07% and 98.88% with the extra benches; 27 of 30, 18 of 20 | F17, B16, M16 |
| Hand-over at `H = 2A + 8`, `CHROMA_TAPS` 13 | every line whole, filtered and written back | 7 runs of `edge_cases_tb` pass | B16 |
| Surviving mutants | a better test, or a proof | 3 of 5 proved equivalent, 2 open (`runs/route-9.rst`, `runs/route-11.rst`) | MP16, M16 |
| Scan chains | 16, four per group, within 5% | 817 to 845 flops (3.4%) | own |
| Shift and BIST on the final netlist | pass | pass, all 16 chains and all ten memories, each memory's injected fault reported | own |
| Utilization after SRAM halos | 52% at placement | 54.1% at placement, 54.5% routed: not met (see above) | R16, own |
| Die | 2772 um square, as frozen | 2772 um square, core 2030 um | own |
| Signal layers | Metal1 to Metal5 | every signal and clock wire | own (floorplan check) |
| Router violations, antennas | 0 | 0, 0 | R16, F17 |
| Antenna ratio on the GDS, macros counted | 200 (220 may stand under this count) | not measured on R16; after the change (not released): R18 final GDS 202.3 at most, none over 220 | A18f |
| LVS | clean | clean | F17 |
| DRC and density | clean | clean | F17 |

The DRC line is the kit's deck with its density rules, run by the signoff
command. The sign-off does not count the kit's own bond pad against I/O cell
markers. The routing layers are held by the project's floorplan check
(`scripts/check_floorplan.tcl`, `make floorplan-final`), which fails on any
signal or clock wire above Metal5 outside the bond pads and pad cells.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review, SDRAM schedule, pinout and board timing, results per mode, integration notes |
| `rtl/` | SystemVerilog, one module per file; `kerala_tnr` is the chip top with the pads, `tnr_core` the core |
| `model/` | bit-exact Python reference model, composite generator and case generator |
| `tests/cases/` | bench input streams and expected bytes, generated by `model/make_cases.py` |
| `tb/` | self-checking top-level testbench (`kerala_tnr_tb`, twelve runs) and two extra benches, `sync_lost_tb` and `edge_cases_tb` |
| `constraints/` | SDC for the `func`, `shift` and `bist` modes |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `eco/` | release 1.2 ECO: RTL and bench patches, the patched design's description, the netlist difference, the function stage and the round wrapper, and their make rules; outside `make` and CI, run at f801b1b |
| `signoff/` | sign-off configuration (`kerala_tnr.toml`), release 1.2's ECO configuration (`kerala_tnr_eco.toml`, run at f801b1b), the specification's locked limits, open items |
| `scripts/` | the project's own checks, with their bad inputs in `tests/faults/` |
| `runs/` | run table, run records and pictures |

## Tools

The checks need the tools of this machine: the `signoff` command (the project's
sign-off, `signoff help`), Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the Debian
packages it uses and stops if one of the tools above is missing.

## Commands

The test command, which CI runs through `.ci/run`:

    make test

It runs the lock check, the model's self-tests and case regeneration, the
signoff bench, coverage and mutant checks, the four-state simulation, the
frame hand-over runs of `edge_cases_tb` on a build with `CHROMA_TAPS` 13
(`make edge-cases`), and the flow through global placement with its timing,
the floorplan check and the early sign-off run.

Other targets: `make place` (synthesis to placement), `make gds` (through the
clock tree, the SDRAM output chains, routing, the clock rebalance, the ECO
rounds, the AFE stage and the last rounds, the slew round, finishing and fill,
about three hours at 12 threads), `make handoff` (the layout's views, `doc/integration.rst`),
`make picture-final`, `make picture-clock`, `make picture-density`,
`make model-check`, `make bench`, `make mutants`, `make mutant-proofs`
(equivalence of the surviving mutants, about six minutes), `make own-checks` (the
project's own sign-off scripts), `make results-tables` and `make signoff`
(everything, then the full `signoff run` of `signoff/kerala_tnr.toml` and the
own checks; a release adds `SIGNOFF_FLAGS=--record`). `build/` holds every
result and may be a link to a cache folder. A stage is redone when the
content of its scripts or constraints changes, not their dates (digests in
`build/kerala_tnr/digests`).
