# Frame store: build, check and sign-off targets
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

TOP := frame_store
BUILD := build
THREADS ?= 4
RTL := $(sort $(wildcard rtl/*.sv))
SIGNOFF_CONFIG := signoff/$(TOP).toml

export PDK_ROOT ?= /opt/pdk

# Stages redo when the content of a committed input changes, not its date:
# they depend on a checksum stamp of each input, which is rewritten only when
# the checksum differs.
STAMP_DIR := $(BUILD)/stamps
content = $(patsubst %,$(STAMP_DIR)/%.md5,$(1))
$(STAMP_DIR)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }
.PHONY: FORCE
FORCE:

# Release 1.1 is a metal-only change on the 1.0 layout. Its RTL, reference
# model and bench are the 1.0 files with eco/frame_store_1.1.patch applied to a
# copy in build/eco/src, so that the 1.0 files and database stay as they were.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/frame_store_1.1.patch
ECO_COPIED := rtl tb model tests/cases
ECO_INPUTS := $(ECO_PATCH) $(RTL) $(wildcard tb/* model/*.py tests/cases/vectors_*)

include tools/synth.mk
include tools/equivalence.mk
include tools/pnr.mk
include tools/sim.mk

.PHONY: conformance model help lock bench bench-points bench-signoff model-test checks-selftest early ci signoff release views

help:
	@echo "targets: setup synth equivalence floorplan place picture check-floorplan bench bench-points model ci signoff views"

lock:
	signoff lock

# Bench, coverage, mutants and the design description, as sign-off runs them
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci-function

# Patched sources of release 1.1
.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched.txt
$(ECO_SRC)/patched.txt: $(call content,$(ECO_INPUTS))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH) > $@.run
	mv $@.run $@

# Reference model self-test, and the same test failing on a wrong expected header
model-test:
	python3 model/test_model.py
	status=0; python3 model/test_model.py --expect-header 0xC28826 > $(BUILD)/model_test_bad.log 2>&1 || status=$$?; test $$status -eq 1

# The project's own checks, each shown failing on a bad input
checks-selftest: setup
	python3 scripts/check_cells.py --approved $(BUILD)/setup/approved_cells.txt --physical $(BUILD)/setup/physical_cells.txt tests/cases/cells_good.v
	status=0; python3 scripts/check_cells.py --approved $(BUILD)/setup/approved_cells.txt --physical $(BUILD)/setup/physical_cells.txt tests/cases/cells_bad.v || status=$$?; test $$status -eq 1

# Constraints and taps on the placed layout
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early

# Bench, coverage and mutants of release 1.1 on the patched copy
bench-signoff-eco: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci-function-eco1

ci: lock model-test checks-selftest bench-signoff bench-signoff-eco bench-points place check-floorplan equivalence-placed early

# Approved-list conformance of the final netlist and layout
conformance: $(PNR_DIR)/$(SIGNED_STAGE).v $(PNR_DIR)/$(SIGNED_STAGE).def
	python3 scripts/check_cells.py --approved $(BUILD)/setup/approved_cells.txt --physical $(BUILD)/setup/physical_cells.txt $(PNR_DIR)/$(SIGNED_STAGE).v
	python3 scripts/check_cells.py --approved $(BUILD)/setup/approved_cells.txt --physical $(BUILD)/setup/physical_cells.txt $(PNR_DIR)/$(SIGNED_STAGE).def

# Every level from a clean checkout to GDS, the sign-off command, then the project's own checks,
# for release 1.0 and then for its 1.1 ECO, whose release bars close the run.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: eco gds views
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) conformance hold-area clock-report check-floorplan scan-shift reset-xcheck
	$(MAKE) eco-layout eco-masks eco-synth eco-gds eco-views
	signoff run $(ECO_CONFIG) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) eco-checks eco-equivalence
	signoff run $(ECO_CONFIG) --release -j 8 --out $(BUILD)/signoff/release-eco1

# Release 1.1: the patched RTL synthesized as the equivalence reference, the
# ECO stage on the 1.0 signed database, the masks it changes, and the own
# checks and views of its layout, made by the 1.0 rules on the ECO's folders
ECO_CONFIG := signoff/frame_store_eco1.toml
ECO_LAYOUT_VARS = PNR_DIR=$(ECO_PNR_DIR) SIGNED_STAGE=$(ECO_STAGE) PLACED_DEF=$(ECO_PNR_DIR)/$(ECO_STAGE).def \
	CHAIN_LIST=$(ECO_PNR_DIR)/$(ECO_STAGE)_chains.txt FLOORPLAN_FLAGS=--routed \
	SCAN_NETLIST=$(ECO_PNR_DIR)/$(ECO_STAGE).v SCAN_CHAINS=$(ECO_PNR_DIR)/$(ECO_STAGE)_chains.txt SCAN_DIR=$(ECO_DIR)/scan \
	SCAN_BAD_NETLISTS="cut_link inverted_link cross_clock_routed" \
	XCHECK_DIR=$(ECO_DIR)/xcheck XCHECK_SYNTH_NETLIST=$(ECO_DIR)/synth/frame_store.v \
	XCHECK_PLACED_NETLIST=$(ECO_PNR_DIR)/$(ECO_STAGE).v XCHECK_TB=$(ECO_SRC)/tb/reset_xcheck_tb.sv \
	VIEWS_DIR=$(ECO_DIR)/views VIEWS_RUN_DIR=$(ECO_DIR)/views_run VIEWS_CHECK_DIR=$(ECO_DIR)/views_check \
	VIEWS_SAME_ABSTRACT=$(VIEWS_DIR)/frame_store.lef

.PHONY: eco-synth eco-masks eco-gds eco-views eco-checks eco-equivalence bench-signoff-eco

eco-synth: eco-sources
	$(MAKE) $(ECO_DIR)/synth/frame_store.v SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))"

# Masks changed between the 1.0 and the 1.1 layout, and no net rewired but
# those the change reconnected; the check must also fail on a copy with one
# cell moved, and on a list that leaves one reconnected net out.
eco-masks: eco-layout
	$(PYTHON) scripts/eco_masks.py --before $(RELEASE_PNR_DIR)/$(RELEASE_STAGE).def --after $(ECO_PNR_DIR)/$(ECO_STAGE).def \
	  --touched $(ECO_PNR_DIR)/$(ECO_STAGE)_touched.txt | tee $(ECO_PNR_DIR)/masks.txt
	sed -f tests/cases/eco_moved_cell.sed $(ECO_PNR_DIR)/$(ECO_STAGE).def > $(ECO_PNR_DIR)/masks_bad.def
	if cmp -s $(ECO_PNR_DIR)/$(ECO_STAGE).def $(ECO_PNR_DIR)/masks_bad.def; then echo "eco_moved_cell.sed changed nothing"; exit 1; fi
	if $(PYTHON) scripts/eco_masks.py --before $(RELEASE_PNR_DIR)/$(RELEASE_STAGE).def --after $(ECO_PNR_DIR)/masks_bad.def \
	  > $(ECO_PNR_DIR)/masks_bad.txt; then echo "eco_masks.py passed a moved cell"; exit 1; fi
	grep '^FAIL' $(ECO_PNR_DIR)/masks_bad.txt
	sed 1d $(ECO_PNR_DIR)/$(ECO_STAGE)_touched.txt > $(ECO_PNR_DIR)/masks_bad_touched.txt
	if $(PYTHON) scripts/eco_masks.py --before $(RELEASE_PNR_DIR)/$(RELEASE_STAGE).def --after $(ECO_PNR_DIR)/$(ECO_STAGE).def \
	  --touched $(ECO_PNR_DIR)/masks_bad_touched.txt > $(ECO_PNR_DIR)/masks_bad_touched.log; then \
	  echo "eco_masks.py passed a rewired net outside the list"; exit 1; fi
	grep '^FAIL' $(ECO_PNR_DIR)/masks_bad_touched.log

eco-gds: eco-layout
	$(MAKE) $(ECO_LAYOUT_VARS) gds

eco-views: views eco-layout
	$(MAKE) $(ECO_LAYOUT_VARS) views

eco-checks: eco-layout eco-synth
	$(MAKE) $(ECO_LAYOUT_VARS) conformance hold-area clock-report check-floorplan scan-shift reset-xcheck

# The ECO netlist against the patched RTL, from a reset, since the flag's spare
# flop has no partner by name. The patched RTL is named for the reference alone:
# given as RTL_FILES it would also feed the 1.0 synthesis behind the layout.
eco-equivalence: eco-layout eco-synth
	$(MAKE) equivalence EQ_CANDIDATE=$(ECO_PNR_DIR)/$(ECO_STAGE).v EQ_SCAN=1 EQ_RESET=1 EQ_DIR=$(ECO_DIR)/equivalence \
	  EQ_RTL_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" EQ_HINTS=$(ECO_DIR)/synth/stages

# The release bars on the signed layout, after make signoff; nothing may be open
release:
	signoff run $(SIGNOFF_CONFIG) --release -j 8 --out $(BUILD)/signoff/release

# Ring protocol models (outside CI; needs the rumur package)
model:
	formal/run_models.sh
