# Release 1.2: the sync-lost ECO on the release 1.1 database

ECO_BUILD   := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DIGESTS := $(ECO_BUILD)/digests
ECO_RESULTS := $(ECO_BUILD)/orfs/results/ihp-sg13g2/kerala_tnr/base
ECO_START   := $(FLOW_BUILD)/final.odb

.PHONY: eco-sources eco-synth eco-function eco-final eco-gds eco-pictures

$(ECO_DIGESTS)/%.md5: always
	@mkdir -p $(ECO_DIGESTS)
	@md5sum $(filter-out always,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_DIGESTS)/synth.md5: $(wildcard eco/*_rtl.patch) $(wildcard rtl/*.sv) constraints/func.sdc flow/config.mk flow/synth_prepare.tcl
$(ECO_DIGESTS)/difference.md5: eco/netlist_difference.py eco/layout_names.tcl
$(ECO_DIGESTS)/function.md5: eco/function.tcl
$(ECO_DIGESTS)/extract.md5: flow/extract.tcl flow/session.tcl
$(ECO_DIGESTS)/extract_corner.md5: flow/extract_corner.tcl flow/session.tcl
$(ECO_DIGESTS)/round.md5: eco/round.tcl flow/session.tcl constraints/func.sdc constraints/shift.sdc
$(ECO_DIGESTS)/eco_ports.md5: flow/eco_ports.tcl
$(ECO_DIGESTS)/eco_signoff.md5: flow/eco_signoff.tcl
$(ECO_DIGESTS)/eco_slew.md5: flow/eco_slew.tcl
$(ECO_DIGESTS)/finish.md5: flow/finish.tcl
$(ECO_DIGESTS)/stream.md5: flow/stream.sh flow/fill.py

# Patched copies of the frozen RTL and testbench
eco-sources: $(ECO_SOURCES)/applied

$(ECO_SOURCES)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched RTL, with the release 1.1 settings
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: $(ECO_DIGESTS)/synth.md5 | $(ECO_SOURCES)/applied
	rm -rf $(ECO_BUILD)/orfs
	mkdir -p $(ECO_BUILD)/logs
	sources="$(CURDIR)/$(ECO_SOURCES)/rtl/kerala_pkg.sv $$(LC_ALL=C ls $(CURDIR)/$(ECO_SOURCES)/rtl/*.sv | grep -v /kerala_pkg.sv | tr '\n' ' ')"; \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_BUILD)/orfs \
	  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
	  VERILOG_FILES="$$sources" synth > $(ECO_BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/1_synth.log; false)
	cp $(ECO_RESULTS)/1_2_yosys.v $@

# The difference between the two netlists, as cells to add
$(ECO_BUILD)/patch.json: $(ECO_BUILD)/1_synth.v $(FLOW_BUILD)/1_synth.v $(ECO_START) $(ECO_DIGESTS)/difference.md5
	DB=$(ECO_START) OUT=$(ECO_BUILD)/layout_names.txt $(OPENROAD_RUN) eco/layout_names.tcl > $(ECO_BUILD)/logs/layout_names.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/layout_names.log; false)
	$(PYTHON) eco/netlist_difference.py --old $(FLOW_BUILD)/1_synth.v --new $(ECO_BUILD)/1_synth.v \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --layout-names $(ECO_BUILD)/layout_names.txt --out $@ | tee $(ECO_BUILD)/logs/patch.log

# The new logic placed and routed on the release 1.1 layout
eco-function: $(ECO_BUILD)/6_function.odb

$(ECO_BUILD)/6_function.odb: $(ECO_START) $(ECO_BUILD)/patch.json $(ECO_DIGESTS)/function.md5
	mkdir -p $(ECO_BUILD)/reports
	ECO_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_BUILD)/patch.json ECO_OUTPUT=$@ \
	  $(OPENROAD_RUN) eco/function.tcl > $(ECO_BUILD)/logs/6_function.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/6_function.log; false)
	grep "^ECO function" $(ECO_BUILD)/logs/6_function.log

$(ECO_BUILD)/%.spef: $(ECO_BUILD)/%.odb $(ECO_DIGESTS)/extract.md5
	FLOW_BUILD=$(ECO_BUILD) STAGE=$* $(OPENROAD_RUN) flow/extract.tcl > $(ECO_BUILD)/logs/$*_extract.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/$*_extract.log; false)

$(ECO_BUILD)/%_slow.spef: $(ECO_BUILD)/%.odb $(ECO_DIGESTS)/extract_corner.md5
	FLOW_BUILD=$(ECO_BUILD) STAGE=$* CORNER=slow $(OPENROAD_RUN) flow/extract_corner.tcl > $(ECO_BUILD)/logs/$*_extract_slow.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/$*_extract_slow.log; false)

$(ECO_BUILD)/%_fast.spef: $(ECO_BUILD)/%.odb $(ECO_DIGESTS)/extract_corner.md5
	FLOW_BUILD=$(ECO_BUILD) STAGE=$* CORNER=fast $(OPENROAD_RUN) flow/extract_corner.tcl > $(ECO_BUILD)/logs/$*_extract_fast.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/$*_extract_fast.log; false)

# Release 1.1's last rounds again, on the changed layout
# Each runs with the start cells held (eco/round.tcl), so that it can only add
# cells: slews and hold at the slow corner, hold at the fast one, the shift
# mode at the slow corner, and the SRAM input slews.
ECO_ROUND = FLOW_BUILD=$(ECO_BUILD) START_CELLS=$(ECO_BUILD)/start_cells.txt $(OPENROAD_RUN) eco/round.tcl

$(ECO_BUILD)/6_eco_slow.odb: $(ECO_BUILD)/6_function.odb $(ECO_BUILD)/6_function_slow.spef $(ECO_DIGESTS)/round.md5 $(ECO_DIGESTS)/eco_ports.md5
	ROUND=flow/eco_ports.tcl CORNERS=slow ECO_INPUT=$< ECO_OUTPUT=$@ ECO_BUDGET=$(ECO_BUILD)/reports/6_eco_budget.txt \
	  $(ECO_ROUND) > $(ECO_BUILD)/logs/6_eco_slow.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/6_eco_slow.log; false)
	grep "^ECO ports" $(ECO_BUILD)/logs/6_eco_slow.log

$(ECO_BUILD)/6_eco_ports.odb: $(ECO_BUILD)/6_eco_slow.odb $(ECO_BUILD)/6_eco_slow_fast.spef $(ECO_DIGESTS)/round.md5 $(ECO_DIGESTS)/eco_ports.md5
	ROUND=flow/eco_ports.tcl CORNERS=fast ECO_INPUT=$< ECO_OUTPUT=$@ ECO_BUDGET=$(ECO_BUILD)/reports/6_eco_budget.txt \
	  $(ECO_ROUND) > $(ECO_BUILD)/logs/6_eco_ports.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/6_eco_ports.log; false)
	grep "^ECO ports" $(ECO_BUILD)/logs/6_eco_ports.log

$(ECO_BUILD)/6_eco_signoff.odb: $(ECO_BUILD)/6_eco_ports.odb $(ECO_BUILD)/6_eco_ports_slow.spef $(ECO_DIGESTS)/round.md5 $(ECO_DIGESTS)/eco_signoff.md5
	ROUND=flow/eco_signoff.tcl ECO_INPUT=$< ECO_OUTPUT=$@ \
	  $(ECO_ROUND) > $(ECO_BUILD)/logs/6_eco_signoff.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/6_eco_signoff.log; false)
	grep "^ECO sign-off" $(ECO_BUILD)/logs/6_eco_signoff.log

$(ECO_BUILD)/6_eco_slew.odb: $(ECO_BUILD)/6_eco_signoff.odb $(ECO_BUILD)/6_eco_signoff_slow.spef $(ECO_DIGESTS)/round.md5 $(ECO_DIGESTS)/eco_slew.md5
	ROUND=flow/eco_slew.tcl ECO_INPUT=$< ECO_OUTPUT=$@ \
	  $(ECO_ROUND) > $(ECO_BUILD)/logs/6_eco_slew.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/6_eco_slew.log; false)
	grep "^ECO slew" $(ECO_BUILD)/logs/6_eco_slew.log

# Final database, netlists and stream, as for release 1.1
eco-final: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/6_eco_slew.odb $(ECO_DIGESTS)/finish.md5
	FLOW_BUILD=$(ECO_BUILD) SOURCE_DB=$< $(OPENROAD_RUN) flow/finish.tcl > $(ECO_BUILD)/logs/6_finish.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/6_finish.log; false)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(ECO_DIGESTS)/stream.md5
	flow/stream.sh $(ECO_BUILD) "$(GDS_FILES)" > $(ECO_BUILD)/logs/6_stream.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/6_stream.log; false)

# Pictures of the ECO's layout and of its clock trees
eco-pictures: $(ECO_BUILD)/final.odb scripts/layout_picture.py scripts/clock_picture.tcl scripts/draw_picture.py
	mkdir -p $(ECO_BUILD)/pictures
	klayout -b -r scripts/layout_picture.py -rd def_file=$(ECO_BUILD)/final.def -rd png_file=$(ECO_BUILD)/pictures/final.png \
	  > $(ECO_BUILD)/pictures/final.log 2>&1 || (tail -20 $(ECO_BUILD)/pictures/final.log; false)
	DB=$< SHAPES=$(ECO_BUILD)/pictures/final_clock.txt openroad -no_init -exit -threads 4 scripts/clock_picture.tcl \
	  > $(ECO_BUILD)/pictures/final_clock.log 2>&1 || (tail -20 $(ECO_BUILD)/pictures/final_clock.log; false)
	grep "^clock trees:" $(ECO_BUILD)/pictures/final_clock.log
	klayout -b -r scripts/draw_picture.py -rd shape_file=$(ECO_BUILD)/pictures/final_clock.txt -rd png_file=$(ECO_BUILD)/pictures/final_clock.png
