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

ci: lock model-test checks-selftest bench-signoff bench-points place check-floorplan equivalence-placed early

# Approved-list conformance of the final netlist and layout
conformance: eco
	python3 scripts/check_cells.py --approved $(BUILD)/setup/approved_cells.txt --physical $(BUILD)/setup/physical_cells.txt $(PNR_DIR)/$(SIGNED_STAGE).v
	python3 scripts/check_cells.py --approved $(BUILD)/setup/approved_cells.txt --physical $(BUILD)/setup/physical_cells.txt $(PNR_DIR)/$(SIGNED_STAGE).def

# Every level from a clean checkout to GDS, the sign-off command, then the project's own checks.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: eco gds views
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) conformance hold-area clock-report check-floorplan scan-shift reset-xcheck

# The release bars on the signed layout, after make signoff; nothing may be open
release:
	signoff run $(SIGNOFF_CONFIG) --release -j 8 --out $(BUILD)/signoff/release

# Ring protocol models (outside CI; needs the rumur package)
model:
	formal/run_models.sh
