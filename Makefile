# Kerala-TNR: RTL to placed chip, checks and sign-off

SIGNOFF_CONFIG := signoff/kerala_tnr.toml
HANDOFF_BUILD  := build/kerala_tnr
PYTHON         ?= python3
export TMPDIR  ?= /tmp

.PHONY: all model-check cases bench mutants fourstate mutant-proofs edge-cases test signoff clean

all: gds

include flow/Makefile.inc
include scripts/checks.mk

# Reference model
model-check:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'
	$(PYTHON) model/codec_bounds.py
	rm -rf build/model/cases
	$(PYTHON) model/make_cases.py --out build/model/cases
	diff -r -q tests/cases build/model/cases

cases:
	$(PYTHON) model/make_cases.py

# Function checks of the signoff command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

fourstate:
	scripts/fourstate.sh rtl

# Surviving mutants proved equivalent to the RTL, and a mutant of the same
# register that must differ
PROOF := scripts/mutant_proof.sh
PROOF_DIR := build/mutant_proofs
mutant-proofs:
	scripts/run_checks.sh \
	  proof-write-feed-word1     "$(PROOF) sdram_scheduler tests/faults/mutant_write_feed_word1.patch $(PROOF_DIR)/write_feed_word1" \
	  proof-scheduler-bursts     "$(PROOF) sdram_scheduler tests/faults/mutant_scheduler_bursts.patch $(PROOF_DIR)/scheduler_bursts" \
	  proof-reader-remaining     "$(PROOF) line_memory_reader tests/faults/mutant_line_reader_remaining.patch $(PROOF_DIR)/reader_remaining" \
	  proof-control-word0        "$(PROOF) sdram_scheduler tests/faults/mutant_write_feed_word0.patch $(PROOF_DIR)/write_feed_word0; test \$$? -eq 1"

# Frame hand-over runs of edge_cases_tb on a build with CHROMA_TAPS 13. The
# sign-off configuration runs them on the design's own CHROMA_TAPS.
EDGE_DIR ?= build/edge_cases
edge-cases:
	scripts/edge_cases.sh 13 $(EDGE_DIR) \
	  "+test=handover_even" \
	  "+test=handover_even +lanes=1 +afe_ns=8.333" \
	  "+test=handover_even_set +lanes=1" \
	  "+test=handover_odd" \
	  "+test=handover_odd +lines=1 +first=6" \
	  "+test=handover_odd_set +lane=1" \
	  "+test=handover_odd_set +lane=0"

# Continuous integration
test:
	scripts/run_checks.sh \
	  lock       "signoff lock" \
	  model      "$(MAKE) model-check" \
	  bench      "$(MAKE) bench" \
	  mutants    "$(MAKE) mutants" \
	  fourstate  "$(MAKE) fourstate" \
	  edge       "JOBS=3 $(MAKE) edge-cases" \
	  antenna    "$(MAKE) antenna-case" \
	  flow       "$(MAKE) flow-ci"

# The command and the project's own checks both run on the layout, and
# either failing fails the target. A release run that moves the figures
# records them: SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?=
signoff: flow-ci gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
