# Kerala-TNR

Kerala-TNR is a two-channel analog-HD comb decoder and motion-adaptive temporal
noise reducer for DVR boards, built as one flat chip in IHP SG13G2. Each channel
takes 720p30 composite video from a 10-bit AFE at 74.25 MS/s, separates luma and
chroma with a three-line adaptive comb, demodulates the chroma against the burst,
filters each pixel toward the previous frame by a motion-dependent factor, and
sends 8-bit BT.656-style 4:2:2 to the recorder. The previous frame of both
channels sits in an external 16-bit SDR SDRAM at 4 bits per pixel. The core runs
at 120 MHz with ten single-port SRAMs inside a 100-pad ring.

![Routed chip, run R6: standard cells in green, the four SRAM strips, the supply grid and the clock spine and distribution in red inside the 100-pad ring](doc/images/kerala_tnr_routed.png)

The picture is written by `scripts/layout_picture.py` (`make picture-final`)
from the final database of R5, which R6 rebuilt byte for byte. The clock trees
and the placement density of the same layout are in `runs/r5_clock.png` and
`runs/r5_density.png`.

The RTL is frozen (specification, section RTL freeze). Release 1.0 is the
commit that carries this README (tag `v1.0`). Its layout, R6, was built by
`make signoff` from a clean checkout of commit 7180c8c. The commits after it
change documents, run records, the wording of `signoff/pending`, script
comments, the default run names of the own checks and the rule by which `make`
decides to redo a stage. They also drop an own clock-slew script that measured
nothing and stood beside the signoff command's clock slew item. None of them
changes the design, constraints, flow scripts or sign-off configuration.

**The design is not signed off.** The release run F6 (`make signoff` on R6)
gave SIGNOFF FAIL. Its `rtl` check failed while the release-bar run F6r ran
beside it, and passed when run alone (F6b, run record `runs/route-6.rst`). The
electrical check is open on a listed 'tool:' row, and every other check passed.
`signoff run --release` (F6r) failed on the same two checks. Two rows stay in
`signoff/pending`:

- The clock trees miss the specification's insertion delay of 3.5 ns and skew
  of 0.6 ns at the slow corner, with 3.659 ns and 0.697 ns in `clk_core` and
  up to 3.837 ns and 0.875 ns in the shift group clocks. Every domain meets
  both limits at the typical and fast corners. In `func` the latest sinks sit
  below the clock-net splits of the fast ECO round, which come after the
  routed rebalance. In `shift` the sample-clock registers end 0.53 ns later
  than in `func`, because their clock muxes take the test clock at the group
  root. Three attempts (R2 to R5) and two trials (T6, T7 in
  `runs/clock-eco-6.rst`) did not close it, and the fix needs the tree stage.
- The electrical check reads 10.29 pF on the 16 `sdram_dq` pads against the
  10 pF range of their delay tables, because it adds the pad's own input
  capacitance to the 10 pF board load. This row starts with 'tool:', was
  tried again with signoff 1.6d without change, and `make pad-load` stands in
  for it.

## Targets and results

Every figure comes from the run named beside it (`runs/runs.rst`). R6 is the
release layout and F6 the signoff command's run on it, both made by
`make signoff` from a clean checkout of commit 7180c8c. F6r is the same
command with the release bars on R6. "own" marks the project's scripts
(`make own-checks`, also part of `make signoff`) on R6 with F6's parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `func` and `bist`, slow corner | 8.333 ns, 0.25 ns uncertainty | +0.250 ns, TNS 0 | F6 |
| Setup, `shift`, slow corner | 10 ns test clock, 40 ns groups | +0.903 ns, TNS 0 | F6 |
| Hold, every mode, slow and fast corners | 50 ps uncertainty | +0.003 ns (fast), +0.047 ns (`shift`, slow) | F6 |
| SDRAM read capture, slow corner | 8.3 ns input delay | met; the layout needs the data 9.02 ns after `sdram_clk` | F6, own |
| Insertion delay from the pad | 3.5 ns, every mode | 3.659 ns (`clk_core`), 3.837 ns (`clk_shift2`), slow; 2.360 ns typical | own (open) |
| Skew per domain | 0.6 ns, every mode | 0.697 ns (`clk_core`), 0.875 ns (`clk_shift2`), slow; 0.547 ns typical | own (open) |
| Port-register skew, clock-pin slew | sign-off's limits | every item passes | F6 |
| Hold buffers | 8% of cell area | 1.50% | own |
| Static IR, workload x1.25 | 24 mV per rail (2%) | 6.50 mV VDD, 5.48 mV VSS | F6 |
| Static IR, shift power x1.25 | 24 mV per rail | 7.04 mV VDD, 5.44 mV VSS | own |
| Workload power | no limit; drives the IR check | 123.7 mW, of which 66.8 mW in the pads and 33.5 mW in the clock network (estimate) | F6 |
| TM2.bR spacing | 5 um over 50 um | no violation | own |
| Lane throughput | one sample per core cycle | 1.000 samples per cycle | F6 (bench) |
| Latency over one line | 96 sample clocks | 80 sample clocks over one line | F6 (bench) |
| Gate simulation, final netlist | every run from random starts | 24 of 24 | F6 |
| Scan chains | 16, four per group, within 5% | 773 to 796 flops (3.0%) | own |
| Shift and BIST on the final netlist | pass | pass, all 16 chains and all ten memories, each memory's injected fault reported | own |
| Utilization after SRAM halos | 52% at placement | 52.2% routed | own |
| Die | 2772 um square, as frozen | 2772 um square, core 2030 um | own |
| Signal layers | Metal1 to Metal5 | every signal and clock wire | own (floorplan check) |
| Router violations, antennas | 0 | 0, 0 | R6, F6 |
| LVS | clean | clean | F6 |
| DRC and density | clean | clean | F6 |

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
rounds, finishing and fill, about two and a half hours at 8 threads), `make handoff`
(`doc/integration.rst`), `make model-check`, `make bench`, `make mutants`,
`make own-checks` (the project's own sign-off scripts), `make results-tables`
and `make signoff` (everything, then the full `signoff run` and the own
checks). `build/` holds every result and may be a link to a cache folder. A
stage is redone when the content of its scripts or constraints changes, not
their dates (digests in `build/kerala_tnr/digests`).
