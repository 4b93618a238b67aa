# Frame store: build, check and sign-off targets
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

TOP := frame_store
BUILD := build
THREADS ?= 4
RTL := $(sort $(wildcard rtl/*.sv))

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

# Main builds release 2.0, the 133 MHz grade. Its layout is signed off against
# the grade's limits and against the specification's 118 MHz limits. The core
# clock period that synthesis and layout aim at is read from the grade's design
# description; nothing in the flow names a period of its own.
SIGNOFF_CONFIG := signoff/$(TOP)_133.toml
SPEC_CONFIG := signoff/$(TOP).toml
GRADE_DESIGN := design_133.json
CLK_PERIOD := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(GRADE_DESIGN))
ifeq ($(CLK_PERIOD),)
$(error the core clock period could not be read from $(GRADE_DESIGN))
endif
export CLK_PERIOD

# The die takes each release as a drop-in for 1.0. The floorplan places every
# pin as the committed 1.0 abstract has it, and the views check holds the new
# abstract equal to it, antenna figures aside.
PIN_REFERENCE := tests/reference/frame_store_1.0_abstract.lef
VIEWS_SAME_ABSTRACT := $(PIN_REFERENCE)
FLOORPLAN_FLAGS ?= --pins $(PIN_REFERENCE)

include tools/synth.mk
include tools/equivalence.mk
include tools/pnr.mk
include tools/sim.mk

.PHONY: conformance model help lock bench bench-points bench-signoff bench-signoff-118 model-test checks-selftest early ci signoff release views

help:
	@echo "targets: setup synth equivalence floorplan place picture check-floorplan bench bench-points model ci signoff views"

lock:
	signoff lock

# Bench, coverage, mutants and the design description, as sign-off runs them
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci-function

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

# The bench of the 118 MHz configuration, at its own period
bench-signoff-118:
	signoff run $(SPEC_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci-function-118

ci: lock model-test checks-selftest bench-signoff bench-signoff-118 bench bench-points assert-selftest place check-floorplan scan-shift \
	equivalence-placed early

# Approved-list conformance of the final netlist and layout
conformance: $(PNR_DIR)/$(SIGNED_STAGE).v $(PNR_DIR)/$(SIGNED_STAGE).def
	python3 scripts/check_cells.py --approved $(BUILD)/setup/approved_cells.txt --physical $(BUILD)/setup/physical_cells.txt $(PNR_DIR)/$(SIGNED_STAGE).v
	python3 scripts/check_cells.py --approved $(BUILD)/setup/approved_cells.txt --physical $(BUILD)/setup/physical_cells.txt $(PNR_DIR)/$(SIGNED_STAGE).def

# Every level from a clean checkout to GDS, the sign-off command on both
# configurations side by side (the 118 MHz log follows the grade's), then the
# project's own checks on the signed layout and netlist, the power breakdown
# with its counted limit, and the release bars on the grade's configuration.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv; then run the two
# configurations one at a time, since both write that file.
SIGNOFF_FLAGS ?=
SIGNED_CHECK_VARS = PLACED_DEF=$(PNR_DIR)/$(SIGNED_STAGE).def FLOORPLAN_FLAGS="--routed --pins $(PIN_REFERENCE)" \
	SCAN_NETLIST=$(PNR_DIR)/$(SIGNED_STAGE).v SCAN_BAD_NETLISTS="cut_link inverted_link cross_clock_routed" \
	SCAN_DIR=$(BUILD)/scan_signed XCHECK_PLACED_NETLIST=$(PNR_DIR)/$(SIGNED_STAGE).v XCHECK_DIR=$(BUILD)/xcheck_signed
signoff: eco gds views
	status=0; \
	signoff run $(SPEC_CONFIG) -j 7 $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$(notdir $(basename $(SPEC_CONFIG))).log 2>&1 & spec=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j 7 $(SIGNOFF_FLAGS) || status=$$?; \
	wait $$spec || status=1; \
	cat $(BUILD)/signoff_$(notdir $(basename $(SPEC_CONFIG))).log; \
	test $$status -eq 0
	$(MAKE) conformance hold-area clock-report check-floorplan scan-shift reset-xcheck $(SIGNED_CHECK_VARS)
	$(MAKE) power-breakdown POWER_SIGNOFF_DIR=$(BUILD)/signoff/$(TOP)_133
	signoff run $(SIGNOFF_CONFIG) --release -j 8 --out $(BUILD)/signoff/release

# The release bars on the signed layout, after make signoff; nothing may be open
release:
	signoff run $(SIGNOFF_CONFIG) --release -j 8 --out $(BUILD)/signoff/release

# Power of a signed layout by part, from sign-off's power check on the grade's
# configuration (POWER_SIGNOFF_DIR, by default that of make signoff) and the
# SRAM accesses counted in the workload run. The total with the accesses counted
# is held to the heat-planning figure of release 2.1. The same split is then
# shown failing on a sign-off total that its parts do not add up to, and on a
# limit just below the counted total.
POWER_SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)_133
POWER_DIR ?= $(BUILD)/power
POWER_COUNTED_LIMIT_MW ?= 25.6
SRAM_LIBERTY = $(foreach size,256x64 512x64,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib)
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --instances $(POWER_DIR)/split/instances.tsv \
	--connections $(POWER_DIR)/split/connections.tsv --access $(POWER_DIR)/access/workload.log \
	--activity $(POWER_SIGNOFF_DIR)/activity/activity.tcl --liberty $(SRAM_LIBERTY)

.PHONY: power-breakdown
power-breakdown: $(POWER_DIR)/access/workload.log $(POWER_DIR)/access/random.log scripts/power_split.tcl \
	scripts/power_breakdown.py tests/cases/power_total_off.sed
	rm -rf $(POWER_DIR)/split
	mkdir -p $(POWER_DIR)/split
	SIGNOFF_DIR=$(abspath $(POWER_SIGNOFF_DIR)) OUT_DIR=$(abspath $(POWER_DIR)/split) \
	openroad -no_splash -no_init -threads 1 -exit scripts/power_split.tcl > $(POWER_DIR)/split/split.log 2>&1 \
	|| { tail -20 $(POWER_DIR)/split/split.log; exit 1; }
	grep -q '^TOTAL_MW ' $(POWER_DIR)/split/split.log || { tail -20 $(POWER_DIR)/split/split.log; exit 1; }
	$(POWER_BREAKDOWN) --report $(POWER_SIGNOFF_DIR)/report.json --json $(POWER_DIR)/breakdown.json \
	--counted-limit-mw $(POWER_COUNTED_LIMIT_MW) | tee $(POWER_DIR)/breakdown.txt
	grep -h '^BG_WRITEBACK' $(POWER_DIR)/access/workload.log $(POWER_DIR)/access/random.log
	sed -f tests/cases/power_total_off.sed $(POWER_SIGNOFF_DIR)/report.json > $(POWER_DIR)/report_off.json
	! cmp -s $(POWER_SIGNOFF_DIR)/report.json $(POWER_DIR)/report_off.json
	status=0; $(POWER_BREAKDOWN) --report $(POWER_DIR)/report_off.json > $(POWER_DIR)/breakdown_off.txt || status=$$?; \
	test $$status -eq 1 && grep '^FAIL' $(POWER_DIR)/breakdown_off.txt
	limit=$$(python3 -c 'import json, sys; print("%.3f" % (json.load(open(sys.argv[1]))["counted_total_mw"] - 0.01))' \
	$(POWER_DIR)/breakdown.json); \
	status=0; $(POWER_BREAKDOWN) --report $(POWER_SIGNOFF_DIR)/report.json --counted-limit-mw $$limit \
	> $(POWER_DIR)/breakdown_low_limit.txt || status=$$?; \
	test $$status -eq 1 && grep '^FAIL counted total' $(POWER_DIR)/breakdown_low_limit.txt

# Ring protocol models (outside CI; needs the rumur package)
model:
	formal/run_models.sh
