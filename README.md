# Kerala-TNR

Kerala-TNR is a two-channel analog-HD comb decoder and motion-adaptive temporal
noise reducer for DVR boards, built as one flat chip in IHP SG13G2. Each channel
takes 720p30 composite video from a 10-bit AFE at 74.25 MS/s, separates luma and
chroma with a three-line adaptive comb, demodulates the chroma against the burst,
filters each pixel toward the previous frame by a motion-dependent factor, and
sends 8-bit BT.656-style 4:2:2 to the recorder. The previous frame of both
channels sits in an external 16-bit SDR SDRAM at 4 bits per pixel. The core runs
at 120 MHz with ten single-port SRAMs inside a 100-pad ring.

![Routed chip, run R8: standard cells in green, the four SRAM strips, the supply grid and the clock spine and distribution in red inside the 100-pad ring](doc/images/kerala_tnr_routed.png)

The picture is written by `scripts/layout_picture.py` (`make picture-final`)
from the final database of R8. The clock trees and the placement density of
the same layout are in `runs/r8_clock.png` and `runs/r8_density.png`.

The RTL is frozen (specification, section RTL freeze).

## Releases

Each release is named by a commit, since tags do not land here. Release 1.0
is 306ae6d, which carries its records; its layout was built from 7180c8c, and
the commits between change no design input. Release 1.1 is 6c5f591, whose
`make signoff` built R8. A release's design is rebuilt by checking out its
commit and running `make signoff`.

| Release | Commit | Layout and sign-off | Verdict | Changes |
|---|---|---|---|---|
| 1.0 | 306ae6d | R6, F6, F6r (`runs/route-6.rst`) | not signed off: SIGNOFF FAIL, and the own clock report failed (3.659 ns insertion, 0.697 ns skew at the slow corner) | first release |
| 1.1 | 6c5f591 | R8, F8, F8r (`runs/route-7.rst`) | signed off: SIGNOFF PASS (F8), own checks 10 of 10 passed; release bars SIGNOFF PASS (F8r) | clock trees rebuilt at the tree stage, 9.5 pF on `sdram_dq`, a slew round after the last ECO round |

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

## Targets and results

Every figure comes from the run named beside it (`runs/runs.rst`). R8 is the
release layout and F8 the signoff command's run on it, inside `make signoff`.
"own" marks the project's scripts (`make own-checks`, also part of `make
signoff`) on R8 with F8's parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `func` and `bist`, slow corner | 8.333 ns, 0.25 ns uncertainty | +0.358 ns, TNS 0 | F8 |
| Setup, `shift`, slow corner | 10 ns test clock, 40 ns groups | +0.750 ns, TNS 0 | F8 |
| Hold, every mode, slow and fast corners | 50 ps uncertainty | +0.032 ns (fast), +0.110 ns (slow) | F8 |
| SDRAM read capture, slow corner | 8.3 ns input delay | met; the layout needs the data 8.66 ns after `sdram_clk` | F8, own |
| Insertion delay from the pad, slow corner | 3.5 ns in every mode (aim 3.35 ns) | 3.291 ns (`clk_core`, `clk_shift1`), 2.832 ns (`clk_afe`), 3.049 ns (`clk_sdram`); 2.117 ns typical | own |
| Skew per domain, slow corner | 0.6 ns in every mode (aim 0.50 ns) | 0.416 ns (`clk_core`), 0.485 ns (`clk_shift2`), 0.338 ns (`clk_afe`), 0.206 ns (`clk_sdram`); 0.299 ns typical | own |
| Port-register skew, clock-pin slew | sign-off's limits | every item passes, port skew 0.314 ns, clock-pin slew 53 ps | F8 |
| Slew, capacitance, fanout, board loads | Liberty, SDC, fanout 8 | every item passes, 9.5 pF on `sdram_dq` | F8 |
| Hold buffers | 8% of cell area | 1.22% (1127 cells) | own |
| Static IR, workload x1.25 | 24 mV per rail (2%) | 6.48 mV VDD, 5.24 mV VSS | F8 |
| Static IR, shift power x1.25 | 24 mV per rail | 6.03 mV VDD, 4.55 mV VSS | own |
| Workload power | no limit; drives the IR check | 119.3 mW, of which 66.5 mW in the pads and 29.5 mW in the clock network (estimate) | F8 |
| TM2.bR spacing | 5 um over 50 um | no violation | own |
| Lane throughput | one sample per core cycle | 1.000 samples per cycle | F8 (bench) |
| Latency over one line | 96 sample clocks | 80 sample clocks over one line | F8 (bench) |
| Gate simulation, final netlist | every run from random starts | 24 of 24 | F8 |
| Scan chains | 16, four per group, within 5% | 773 to 796 flops (3.0%) | own |
| Shift and BIST on the final netlist | pass | pass, all 16 chains and all ten memories, each memory's injected fault reported | own |
| Utilization after SRAM halos | 52% at placement | 52.3% routed | own |
| Die | 2772 um square, as frozen | 2772 um square, core 2030 um | own |
| Signal layers | Metal1 to Metal5 | every signal and clock wire | own (floorplan check) |
| Router violations, antennas | 0 | 0, 0 | R8, F8 |
| LVS | clean | clean | F8 |
| DRC and density | clean | clean | F8 |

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
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the `func`, `shift` and `bist` modes |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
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
signoff bench, coverage and mutant checks, the four-state simulation, and the
flow through global placement with its timing, the floorplan check and the
early sign-off run.

Other targets: `make place` (synthesis to placement), `make gds` (through the
clock tree, the SDRAM output chains, routing, the clock rebalance, the ECO
rounds, the slew round, finishing and fill, about three hours at 8 threads), `make handoff`
(`doc/integration.rst`), `make model-check`, `make bench`, `make mutants`,
`make own-checks` (the project's own sign-off scripts), `make results-tables`
and `make signoff` (everything, then the full `signoff run` and the own
checks; a release adds `SIGNOFF_FLAGS=--record`). `build/` holds every result and may be a link to a cache folder. A
stage is redone when the content of its scripts or constraints changes, not
their dates (digests in `build/kerala_tnr/digests`).
