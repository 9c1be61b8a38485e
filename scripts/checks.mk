# The project's own sign-off checks, beside the signoff command. Each reads the
# final layout unless given DB=, NETLIST= or GDS= for an earlier stage.

CHECKS_DIR     := build/checks
DB             ?= build/kerala_tnr/final.odb
NETLIST        ?= build/kerala_tnr/final.v
GDS            ?= build/kerala_tnr/final.gds
CHECK_MODES    ?= func shift bist
CHECK_CORNERS  ?= slow typ fast
CHECK_SDC_DIR  ?= constraints
CHECK_TIMEOUT  ?= 3600
SIGNOFF_DIR    ?= build/signoff/kerala_tnr
BOARD_DIR      ?= build/board
SIGNOFF_RUN    ?= F17
LAYOUT_RUN     ?= R16
CHECK_MAKE     := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECK_OPENROAD := timeout $(CHECK_TIMEOUT) openroad -no_init -exit -threads 4

.PHONY: own-checks antenna-gds antenna-case pad-load board-timing results-tables scan-sim bist-sim scan-chains floorplan-final clock-report hold-buffers shift-ir tm2-spacing

own-checks:
	scripts/run_checks.sh \
	  scan-sim     "$(CHECK_MAKE) scan-sim NETLIST=$(NETLIST)" \
	  bist-sim     "$(CHECK_MAKE) bist-sim NETLIST=$(NETLIST)" \
	  scan-chains  "$(CHECK_MAKE) scan-chains DB=$(DB)" \
	  floorplan    "$(CHECK_MAKE) floorplan-final DB=$(DB)" \
	  clock-report "$(CHECK_MAKE) clock-report DB=$(DB)" \
	  hold-buffers "$(CHECK_MAKE) hold-buffers DB=$(DB)" \
	  shift-ir     "$(CHECK_MAKE) shift-ir DB=$(DB)" \
	  tm2-spacing  "$(CHECK_MAKE) tm2-spacing GDS=$(GDS)" \
	  antenna-gds  "$(CHECK_MAKE) antenna-gds GDS=$(GDS)" \
	  board-timing "$(CHECK_MAKE) board-timing DB=$(DB)" \
	  pad-load     "$(CHECK_MAKE) pad-load"

# Scan shift and capture through the 16 chains; writes the shift activity
scan-sim:
	NETLIST=$(NETLIST) OUT=$(CHECKS_DIR)/scan scripts/scan_sim.sh

# March C- on all ten SRAMs, fault-free and with each memory faulty in turn
bist-sim:
	NETLIST=$(NETLIST) OUT=$(CHECKS_DIR)/bist scripts/bist_sim.sh

# Chain count, groups and balance, from the floorplan check
# Other faults that check_floorplan.tcl reports are left to check-floorplan.
scan-chains:
	mkdir -p $(CHECKS_DIR)
	-DB=$(DB) $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECKS_DIR)/scan_chains.log 2>&1
	grep -q "^FLOORPLAN CHECK" $(CHECKS_DIR)/scan_chains.log || { tail -5 $(CHECKS_DIR)/scan_chains.log; echo "SCAN CHAINS FAIL: the check did not finish"; exit 1; }
	grep -E "chain|scan flops" $(CHECKS_DIR)/scan_chains.log
	! grep -qE "^FAIL .*(chain|scan flops)" $(CHECKS_DIR)/scan_chains.log
	grep -q "^ok   16 chains" $(CHECKS_DIR)/scan_chains.log

# The floorplan check on the routed layout: routing layers, keep-outs, pads,
# SRAMs, supplies and TopMetal2 spacing
floorplan-final:
	mkdir -p $(CHECKS_DIR)
	DB=$(DB) $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECKS_DIR)/floorplan.log 2>&1; status=$$?; \
	grep -E "^(ok|FAIL|info|FLOORPLAN)" $(CHECKS_DIR)/floorplan.log; \
	grep -q "^FLOORPLAN CHECK PASS" $(CHECKS_DIR)/floorplan.log && [ $$status -eq 0 ]

# Insertion delay and skew per domain, each mode at each corner
clock-report:
	mkdir -p $(CHECKS_DIR)/clock
	failed=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    log=$(CHECKS_DIR)/clock/$${mode}_$${corner}.log; \
	    MODE=$$mode CORNER=$$corner DB=$(DB) SPEF_DIR=$(SIGNOFF_DIR)/parasitics $(CHECK_OPENROAD) scripts/clock_report.tcl > $$log 2>&1 || failed=1; \
	    grep -E "^(mode|domain|clk|FAIL|CLOCK)" $$log || { tail -5 $$log; failed=1; }; \
	  done; \
	done; \
	exit $$failed

hold-buffers:
	DB=$(DB) $(CHECK_OPENROAD) scripts/hold_buffers.tcl

# Needs the activity that scan-sim writes
shift-ir:
	mkdir -p $(CHECKS_DIR)/shift_ir
	timeout $(CHECK_TIMEOUT) python3 scripts/vcd_activity.py $(CHECKS_DIR)/scan/shift.vcd scan_shift_tb.dut > $(CHECKS_DIR)/shift_ir/activity.tsv
	DB=$(DB) SPEF_DIR=$(SIGNOFF_DIR)/parasitics ACTIVITY=$(CHECKS_DIR)/shift_ir/activity.tsv $(CHECK_OPENROAD) scripts/shift_ir.tcl

tm2-spacing:
	mkdir -p $(CHECKS_DIR)
	timeout $(CHECK_TIMEOUT) klayout -b -r scripts/tm2_spacing.drc -rd input=$(GDS) -rd report=$(CHECKS_DIR)/tm2_spacing.lyrdb

# Antenna ratios on the GDS, with the metal and gates inside the SRAMs and each
# driver or diode counted from the metal that joins it (scripts/antenna_gds.sh).
# signoff's antenna check reads the routed database, where the macros are
# abstracts, and the kit's deck counts a driver that only a higher metal joins.
antenna-gds:
	scripts/antenna_gds.sh $(GDS) kerala_tnr $(CHECKS_DIR)/antenna

# The antenna check on tests/faults/antenna_case.py's three gates: it must flag
# the bare gate and the gate whose diode joins at Metal2, and pass the gate whose
# diode joins at Metal1
antenna-case:
	mkdir -p $(CHECKS_DIR)/antenna_case
	klayout -b -r tests/faults/antenna_case.py -rd out=$(CHECKS_DIR)/antenna_case/case.gds
	status=0; scripts/antenna_gds.sh $(CHECKS_DIR)/antenna_case/case.gds antenna_case $(CHECKS_DIR)/antenna_case \
	  > $(CHECKS_DIR)/antenna_case/check.log 2>&1 || status=$$?; \
	cat $(CHECKS_DIR)/antenna_case/check.log; \
	[ $$status -eq 1 ] && grep -q "^ANTENNA FAIL$$" $(CHECKS_DIR)/antenna_case/check.log \
	  && grep -q "^FAIL  gate at (1.0, 0.5) um in antenna_case: 300.0 on Metal1" $(CHECKS_DIR)/antenna_case/check.log \
	  && grep -q "^FAIL  gate at (41.0, 0.5) um in antenna_case: 300.0 on Metal1" $(CHECKS_DIR)/antenna_case/check.log \
	  && ! grep -q "(21.0, 0.5)" $(CHECKS_DIR)/antenna_case/check.log \
	  && echo "ANTENNA CASE PASS: the check flags the two unprotected gates and passes the protected one" \
	  || { echo "ANTENNA CASE FAIL"; exit 1; }

# Board load of every output pad within its delay tables' range, per mode and
# corner (tests/faults/pad_load_over.sed makes it fail)
PAD_LIBS := $(foreach corner,slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C fast_1p32V_3p6V_m40C,--lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$(corner).lib)
PAD_SDC  ?= $(CHECK_SDC_DIR)/func.sdc $(CHECK_SDC_DIR)/shift.sdc $(CHECK_SDC_DIR)/bist.sdc
pad-load:
	$(PYTHON) scripts/pad_load.py --rtl rtl/kerala_tnr.sv $(PAD_LIBS) $(PAD_SDC)

# Timing at the pins for the board and the tester, each mode at both corners
board-timing:
	mkdir -p $(BOARD_DIR)
	failed=0; \
	for mode in func shift bist; do \
	  for corner in slow fast; do \
	    log=$(BOARD_DIR)/$${mode}_$${corner}.log; \
	    MODE=$$mode CORNER=$$corner DB=$(DB) SPEF_DIR=$(SIGNOFF_DIR)/parasitics $(CHECK_OPENROAD) scripts/board_timing.tcl > $$log 2>&1 || failed=1; \
	    grep -E "^(FAIL|note|BOARD TIMING)" $$log || { tail -5 $$log; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# Tables for doc/pinout.rst and doc/results.rst, after board-timing, own-checks and a full sign-off run
results-tables:
	$(PYTHON) scripts/results_tables.py --board $(BOARD_DIR) --run $(LAYOUT_RUN) --commit $$(git rev-parse --short HEAD) > $(BOARD_DIR)/pinout_tables.rst
	$(PYTHON) scripts/results_tables.py --signoff $(SIGNOFF_DIR) --checks $(CHECKS_DIR) --run $(SIGNOFF_RUN) --checks-run $(LAYOUT_RUN) --commit $$(git rev-parse --short HEAD) > $(BOARD_DIR)/results_tables.rst
