# Frame store: build, check and sign-off targets
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

TOP := frame_store
THREADS ?= 4
RTL := $(sort $(wildcard rtl/*.sv))

export PDK_ROOT ?= /opt/pdk

# Layouts
# Main builds three layouts, each in a build folder of its own, selected by
# LAYOUT: the 2,048-word ring of release 2.1 (2k, the default), the 4,096-word
# derivative (4k) and release 2.1's netlist in the compact outline (compact).
# Each is closed at the 133 MHz grade and signed off against the grade's limits
# and the 118 MHz limits. The core clock period that synthesis and layout aim
# at, the ring's defines and the macros are read from the layout's design
# description; nothing in the flow names a period or a ring size of its own.
# The floorplan places every pin by the committed 1.0 abstract: the 2,048-word
# layout where 1.0 has it, as a drop-in, and the others on the same edges and
# layers and in the same order, at the places their own outlines give. RING is
# the variable's older name and still selects 2k or 4k.
RING ?= 2k
LAYOUT ?= $(RING)
PIN_REFERENCE := tests/reference/frame_store_1.0_abstract.lef
ifeq ($(LAYOUT),2k)
BUILD := build
GRADE_DESIGN := design_133.json
SIGNOFF_CONFIG := signoff/$(TOP)_133.toml
SPEC_CONFIG := signoff/$(TOP).toml
POWER_COUNTED_LIMIT_MW := 25.6
VIEWS_SAME_ABSTRACT := $(PIN_REFERENCE)
FLOORPLAN_PINS := --pins $(PIN_REFERENCE)
else ifeq ($(LAYOUT),4k)
BUILD := build/4k
GRADE_DESIGN := design_4k_133.json
SIGNOFF_CONFIG := signoff/$(TOP)_4k_133.toml
SPEC_CONFIG := signoff/$(TOP)_4k.toml
POWER_COUNTED_LIMIT_MW := 26.0
# The grade's layout is a drop-in for release 3.0, whose abstract it must repeat
VIEWS_SAME_ABSTRACT := tests/reference/frame_store_3.0_abstract.lef
FLOORPLAN_PINS := --pin-order $(PIN_REFERENCE) --pins $(VIEWS_SAME_ABSTRACT)
FLOORPLAN_BAD_CASES := floorplan_bad floorplan_moved_pin_4k floorplan_pin_order_4k
VIEWS_BAD_CASES := views_open_keepout views_moved_pin_4k
LATE_READ := 1
else ifeq ($(LAYOUT),compact)
BUILD := build/compact
GRADE_DESIGN := design_133.json
SIGNOFF_CONFIG := signoff/$(TOP)_compact_133.toml
SPEC_CONFIG := signoff/$(TOP)_compact.toml
POWER_COUNTED_LIMIT_MW := 25.6
# The outline is new, so the abstract is held to the signed layout alone
VIEWS_SAME_ABSTRACT :=
FLOORPLAN_PINS := --pin-order $(PIN_REFERENCE)
FLOORPLAN_BAD_CASES := floorplan_bad floorplan_moved_pin_compact floorplan_pin_order_compact
VIEWS_BAD_CASES := views_open_keepout views_moved_pin_compact
# The floorplan check must also miss on the compact layout held to release 2.1's targets
FLOORPLAN_OTHER_TARGETS := flow/layout_2k.tcl
else
$(error LAYOUT must be 2k, 4k or compact)
endif
LATE_READ ?=
LAYOUT_SETTINGS := flow/layout_$(LAYOUT).tcl
FLOORPLAN_FLAGS ?= --settings flow/settings.tcl --settings $(LAYOUT_SETTINGS) $(FLOORPLAN_PINS)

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

design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])); \
	[value := value.get(key) or [] for key in sys.argv[2:]]; print(" ".join(map(str, value)) if isinstance(value, list) else value)' $(GRADE_DESIGN) $(1))
CLK_PERIOD := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(GRADE_DESIGN))
ifeq ($(CLK_PERIOD),)
$(error the core clock period could not be read from $(GRADE_DESIGN))
endif
export CLK_PERIOD
RTL_DEFINES := $(call design_field,defines)
BENCH_DEFINES := $(call design_field,bench defines)
RING_WORDS := $(patsubst BENCH_RING_WORDS=%,%,$(filter BENCH_RING_WORDS=%,$(BENCH_DEFINES)))
DESIGN_MACROS := $(call design_field,macros)
ifeq ($(DESIGN_MACROS),)
$(error the macros could not be read from $(GRADE_DESIGN))
endif

# Hand-off views are dated by the commit, not the clock, so that a rebuild of
# one commit repeats them byte for byte. Outside a checkout it must be given.
ifeq ($(origin SOURCE_DATE_EPOCH),undefined)
SOURCE_DATE_EPOCH := $(shell git log -1 --format=%ct 2>/dev/null)
endif
export SOURCE_DATE_EPOCH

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

# The lock and design description of both configurations, without the bench.
# The compact layout's configurations name the same RTL, bench and design
# descriptions as the 2,048-word layout's, and sign-off runs the bench on the
# RTL alone, so the bench runs of frame_store_133 and frame_store stand for
# frame_store_compact_133 and frame_store_compact.
design-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design -j $(THREADS) --out $(BUILD)/signoff/ci-design
	signoff run $(SPEC_CONFIG) --only lock,design -j $(THREADS) --out $(BUILD)/signoff/ci-design-118

# CI: the lock, the model, the own checks' self-tests and the proof of the
# 2,048-word build against release 2.1, then each layout's bench, coverage,
# mutants and simulator runs, its placement with the floorplan, pin and scan
# checks, the proof of the placed netlist and the early sign-off. The compact
# layout shares the 2,048-word layout's function runs and adds its own lock,
# design description, placement and checks.
CI_PLACEMENT := place check-floorplan scan-shift equivalence-placed early
CI_LAYOUT := bench-signoff bench-signoff-118 bench bench-points assert-selftest schedule-selftest $(CI_PLACEMENT)
CI_BRANCHES := ci-2k ci-4k ci-compact
.PHONY: $(CI_BRANCHES)
ci: lock model-test checks-selftest equivalence-2.1
	$(MAKE) -j 3 --output-sync=recurse THREADS=$(THREADS) $(CI_BRANCHES)

# The three layouts build in folders of their own, so their branches run side
# by side, each one step at a time with THREADS threads.
ci-2k:
	$(MAKE) -j 1 LAYOUT=2k THREADS=$(THREADS) $(CI_LAYOUT)

ci-4k:
	$(MAKE) -j 1 LAYOUT=4k THREADS=$(THREADS) $(CI_LAYOUT)

ci-compact:
	$(MAKE) -j 1 LAYOUT=compact THREADS=$(THREADS) design-signoff $(CI_PLACEMENT)

# Approved-list conformance of the final netlist and layout
conformance: $(PNR_DIR)/$(SIGNED_STAGE).v $(PNR_DIR)/$(SIGNED_STAGE).def
	python3 scripts/check_cells.py --approved $(BUILD)/setup/approved_cells.txt --physical $(BUILD)/setup/physical_cells.txt $(PNR_DIR)/$(SIGNED_STAGE).v
	python3 scripts/check_cells.py --approved $(BUILD)/setup/approved_cells.txt --physical $(BUILD)/setup/physical_cells.txt $(PNR_DIR)/$(SIGNED_STAGE).def

# Every level from a clean checkout to GDS, for the three layouts in their own
# build folders. Each layout is signed off on both of its configurations side by
# side (the 118 MHz log follows the grade's), then come the project's own
# checks on the signed layout and netlist, the power breakdown with its counted
# limit, and the release bars on the grade's configuration. The 4K layout
# follows the 2,048-word one, and the compact layout the 4K one; each also
# has a target of its own (signoff-2k, signoff-4k, signoff-compact). SIGNOFF_FLAGS=--record
# renews runs/signoff.csv; then run the configurations one at a time, since
# each writes that file.
SIGNOFF_FLAGS ?=
SIGNED_CHECK_VARS = PLACED_DEF=$(PNR_DIR)/$(SIGNED_STAGE).def FLOORPLAN_FLAGS="--routed $(FLOORPLAN_FLAGS)" \
	SCAN_NETLIST=$(PNR_DIR)/$(SIGNED_STAGE).v SCAN_BAD_NETLISTS="cut_link inverted_link cross_clock_routed" \
	SCAN_DIR=$(BUILD)/scan_signed XCHECK_PLACED_NETLIST=$(PNR_DIR)/$(SIGNED_STAGE).v XCHECK_DIR=$(BUILD)/xcheck_signed
SIGNED_CHECKS ?= conformance hold-area clock-report check-floorplan scan-shift reset-xcheck eco-reserve
.PHONY: signed-checks signoff-layout
signed-checks:
	$(MAKE) $(SIGNED_CHECKS) $(SIGNED_CHECK_VARS)

signoff-layout: eco gds views
	status=0; \
	signoff run $(SPEC_CONFIG) -j 7 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(notdir $(basename $(SPEC_CONFIG))) \
	  > $(BUILD)/signoff_$(notdir $(basename $(SPEC_CONFIG))).log 2>&1 & spec=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j 7 $(SIGNOFF_FLAGS) --out $(POWER_SIGNOFF_DIR) || status=$$?; \
	wait $$spec || status=1; \
	cat $(BUILD)/signoff_$(notdir $(basename $(SPEC_CONFIG))).log; \
	test $$status -eq 0
	$(MAKE) signed-checks
	$(MAKE) power-breakdown
	signoff run $(SIGNOFF_CONFIG) --release -j 8 --out $(BUILD)/signoff/release

signoff:
	$(MAKE) LAYOUT=2k signoff-layout
	$(MAKE) LAYOUT=4k signoff-layout
	$(MAKE) LAYOUT=compact signoff-layout

.PHONY: signoff-2k signoff-4k signoff-compact design-signoff
signoff-2k signoff-4k signoff-compact: signoff-%:
	$(MAKE) LAYOUT=$* signoff-layout

# The kit's extra DRC rules on the layout's GDS, which sign-off leaves out at a
# release of over 10,000 cells (outside CI and make signoff; over an hour)
.PHONY: extra-rules
extra-rules: gds
	signoff run $(basename $(SIGNOFF_CONFIG))_extra_rules.toml --only drc -j $(THREADS) --out $(BUILD)/signoff/extra_rules

# The release bars on the signed layout, after make signoff; nothing may be open
release:
	signoff run $(SIGNOFF_CONFIG) --release -j 8 --out $(BUILD)/signoff/release

# Power of a signed layout by part, from sign-off's power check on the grade's
# configuration (POWER_SIGNOFF_DIR, by default that of make signoff) and the
# SRAM accesses counted in the workload run. The total with the accesses counted
# is held to the layout's heat-planning figure (POWER_COUNTED_LIMIT_MW). The same split is then
# shown failing on a sign-off total that its parts do not add up to, and on a
# limit just below the counted total.
POWER_SIGNOFF_DIR ?= $(BUILD)/signoff/$(notdir $(basename $(SIGNOFF_CONFIG)))
POWER_DIR ?= $(BUILD)/power
SRAM_LIBERTY = $(foreach macro,$(DESIGN_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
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

# Power estimates of a signed layout (POWER_SIGNOFF_DIR) at the typical, fast and slow corners, in
# the locked workload, the bench's random run and the busy scene, by sign-off's measure and with the
# SRAM accesses counted (outside CI). The workload is read with sign-off's own activity. The other
# scenes take theirs from a run of the bench on the layout's netlist, and the same run of the
# workload must give sign-off's figure at the typical corner. The busy scene is written for the
# layout's ring size, and its seeding frame is also run alone. The difference between the two runs
# gives the power that the busy frames sustain, drawn out over the last record's drain. The busy
# scene one busy frame shorter gives, against the whole scene, the power of one busy frame in
# steady state. The 4K layout also runs the serializer-away scene and the same scene one busy
# frame shorter: the serializer leaves at each commit for as long as the ring allows, through
# tb/serializer_away_scene.sv, and then drains while the packer appends. Each check is then
# shown failing on a bad input.
POWER_ESTIMATES_DIR ?= $(BUILD)/power_estimates
SCENE_DIR := $(BUILD)/scenes
POWER_SCENE_busy := +test=vectors +vectors_dir=$(SCENE_DIR)/busy
POWER_SCENE_seeding := +test=vectors +vectors_dir=$(SCENE_DIR)/seeding
POWER_SCENE_shorter := +test=vectors +vectors_dir=$(SCENE_DIR)/shorter
AWAY_SCENES := $(if $(filter 4k,$(LAYOUT)),away away_shorter)
AWAY_HARNESS := tb/serializer_away_scene.sv
$(foreach scene,$(AWAY_SCENES),$(eval POWER_SCENE_$(scene) := +test=vectors +vectors_dir=$(SCENE_DIR)/$(scene)))
$(foreach scene,$(AWAY_SCENES),$(eval POWER_FILES_$(scene) := $(AWAY_HARNESS)))
BUSY_SCENE := $(foreach scene,busy seeding shorter $(AWAY_SCENES),$(SCENE_DIR)/$(scene)/vectors_meta.txt)
ESTIMATE_SCENES := workload random busy seeding shorter $(AWAY_SCENES)
ESTIMATE_NETLIST = $(POWER_SIGNOFF_DIR)/layout/final.v
# Cell library corner and the SRAM views used with it, whose coldest corner is -55 C
ESTIMATE_CORNERS := typ_1p20V_25C:typ_1p20V_25C fast_1p32V_m40C:fast_1p32V_m55C slow_1p08V_125C:slow_1p08V_125C
SRAM_LIBERTY_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
POWER_ESTIMATES = python3 scripts/power_estimates.py --report $(POWER_SIGNOFF_DIR)/report.json \
	--liberty-dir $(SRAM_LIBERTY_DIR)
ESTIMATE_ALL_CORNERS = $(foreach corner,$(ESTIMATE_CORNERS),--corner $(subst :, ,$(corner)))
ESTIMATE_TYPICAL = --corner $(subst :, ,$(firstword $(ESTIMATE_CORNERS)))

# One corner of one scene: folder, corner, SRAM corner, activity
power_corner = mkdir -p $(1)/liberty && SIGNOFF_DIR=$(abspath $(POWER_SIGNOFF_DIR)) POWER_CORNER=$(2) SRAM_CORNER=$(3) \
	ACTIVITY=$(4) SAIF_SCOPE=frame_store_tb/dut OUT_DIR=$(1)/liberty \
	openroad -no_splash -no_init -threads 1 -exit scripts/power_corner.tcl > $(1)/power_$(2).log 2>&1 \
	|| { tail -20 $(1)/power_$(2).log; exit 1; }

# The busy scene, its seeding frame alone and the scene one busy frame shorter, by their generator
SCENE_INPUTS := $(call content,model/gen_busy_scene.py model/frame_store_model.py $(GRADE_DESIGN))
$(SCENE_DIR)/busy/vectors_meta.txt: $(SCENE_INPUTS)
	python3 model/gen_busy_scene.py --ring-words $(RING_WORDS) --output $(@D)
$(SCENE_DIR)/seeding/vectors_meta.txt: $(SCENE_INPUTS)
	python3 model/gen_busy_scene.py --ring-words $(RING_WORDS) --busy-frames 0 --output $(@D)
$(SCENE_DIR)/shorter/vectors_meta.txt: $(SCENE_DIR)/busy/vectors_meta.txt
	frames=$$(awk '$$1 == "busy_frames" {print $$2}' $<); \
	python3 model/gen_busy_scene.py --ring-words $(RING_WORDS) --busy-frames $$((frames - 1)) --output $(@D)

$(SCENE_DIR)/away/vectors_meta.txt: $(SCENE_INPUTS)
	python3 model/gen_busy_scene.py --ring-words $(RING_WORDS) --serializer-away --output $(@D)
$(SCENE_DIR)/away_shorter/vectors_meta.txt: $(SCENE_DIR)/away/vectors_meta.txt
	frames=$$(awk '$$1 == "busy_frames" {print $$2}' $<); \
	python3 model/gen_busy_scene.py --ring-words $(RING_WORDS) --serializer-away --busy-frames $$((frames - 1)) --output $(@D)

$(POWER_DIR)/access/busy.log: $(SCENE_DIR)/busy/vectors_meta.txt
$(POWER_DIR)/access/seeding.log: $(SCENE_DIR)/seeding/vectors_meta.txt
$(POWER_DIR)/access/shorter.log: $(SCENE_DIR)/shorter/vectors_meta.txt
$(POWER_DIR)/access/away.log: $(SCENE_DIR)/away/vectors_meta.txt
$(POWER_DIR)/access/away_shorter.log: $(SCENE_DIR)/away_shorter/vectors_meta.txt

.PHONY: power-estimates
power-estimates: $(foreach scene,$(ESTIMATE_SCENES),$(POWER_DIR)/access/$(scene).log) scripts/power_corner.tcl \
	scripts/power_estimates.py scripts/check_scene_run.py model/gen_busy_scene.py $(BUSY_SCENE) \
	tests/cases/saif_net_missing.sed
	rm -rf $(POWER_ESTIMATES_DIR)
	$(call scene_activity,$(POWER_ESTIMATES_DIR)/workload_netlist,$(ESTIMATE_NETLIST),+test=workload)
	$(call scene_activity,$(POWER_ESTIMATES_DIR)/random,$(ESTIMATE_NETLIST),+test=random)
	$(call scene_activity,$(POWER_ESTIMATES_DIR)/busy,$(ESTIMATE_NETLIST),$(POWER_SCENE_busy))
	$(call scene_activity,$(POWER_ESTIMATES_DIR)/seeding,$(ESTIMATE_NETLIST),$(POWER_SCENE_seeding))
	$(call scene_activity,$(POWER_ESTIMATES_DIR)/shorter,$(ESTIMATE_NETLIST),$(POWER_SCENE_shorter))
	$(if $(AWAY_SCENES),$(call scene_activity,$(POWER_ESTIMATES_DIR)/away,$(ESTIMATE_NETLIST),$(POWER_SCENE_away),$(AWAY_HARNESS)))
	$(if $(AWAY_SCENES),$(call scene_activity,$(POWER_ESTIMATES_DIR)/away_shorter,$(ESTIMATE_NETLIST),$(POWER_SCENE_away_shorter),$(AWAY_HARNESS)))
	for scene in busy seeding shorter $(AWAY_SCENES); do \
	  python3 scripts/check_scene_run.py --meta $(SCENE_DIR)/$$scene/vectors_meta.txt \
	  $(POWER_DIR)/access/$$scene.log $(POWER_ESTIMATES_DIR)/$$scene/sim.log; \
	done
# Three corners side by side, one thread each
	for scene in $(ESTIMATE_SCENES); do \
	  activity=$(abspath $(POWER_ESTIMATES_DIR))/$$scene/activity.saif; \
	  if test $$scene = workload; then activity=$(abspath $(POWER_SIGNOFF_DIR))/activity/activity.tcl; fi; \
	  pids=; \
	  for pair in $(ESTIMATE_CORNERS); do \
	    ( $(call power_corner,$(POWER_ESTIMATES_DIR)/$$scene,$${pair%%:*},$${pair##*:},$$activity) ) & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid; done; \
	done
	$(call power_corner,$(POWER_ESTIMATES_DIR)/workload_netlist,typ_1p20V_25C,typ_1p20V_25C,$(abspath $(POWER_ESTIMATES_DIR))/workload_netlist/activity.saif)
	$(POWER_ESTIMATES) --runs $(POWER_ESTIMATES_DIR) $(ESTIMATE_ALL_CORNERS) \
	--scene workload $(POWER_DIR)/access/workload.log $(POWER_SIGNOFF_DIR)/activity/activity.tcl \
	--scene random $(POWER_DIR)/access/random.log $(POWER_ESTIMATES_DIR)/random/activity.saif \
	--scene busy $(POWER_DIR)/access/busy.log $(POWER_ESTIMATES_DIR)/busy/activity.saif \
	--scene seeding $(POWER_DIR)/access/seeding.log $(POWER_ESTIMATES_DIR)/seeding/activity.saif \
	--scene shorter $(POWER_DIR)/access/shorter.log $(POWER_ESTIMATES_DIR)/shorter/activity.saif \
	$(foreach scene,$(AWAY_SCENES),--scene $(scene) $(POWER_DIR)/access/$(scene).log $(POWER_ESTIMATES_DIR)/$(scene)/activity.saif) \
	--difference busy_frames busy seeding --difference steady_frame busy shorter \
	$(if $(AWAY_SCENES),--difference away_steady_frame away away_shorter) \
	--reference workload_netlist $(POWER_DIR)/access/workload.log $(POWER_ESTIMATES_DIR)/workload_netlist/activity.saif \
	--json $(POWER_ESTIMATES_DIR)/estimates.json | tee $(POWER_ESTIMATES_DIR)/estimates.txt
# A scene whose records cannot fit the ring
	mkdir -p $(POWER_ESTIMATES_DIR)/bad
	status=0; python3 model/gen_busy_scene.py --ring-words $(RING_WORDS) --quiet-strips 0 --output $(POWER_ESTIMATES_DIR)/bad/scene \
	> $(POWER_ESTIMATES_DIR)/bad/scene.txt 2>&1 || status=$$?; \
	test $$status -eq 1 && grep -m 1 '^FAIL' $(POWER_ESTIMATES_DIR)/bad/scene.txt
# A run of the busy scene with a frame dropped. The scene's frame count differs between the ring
# sizes, so the committed count to change is taken from the scene.
	commits=$$(awk '$$1 == "commit_count" {print $$2}' $(SCENE_DIR)/busy/vectors_meta.txt); \
	sed "s/, $$commits committed, 0 overflowed,/, $$((commits - 1)) committed, 1 overflowed,/" \
	$(POWER_ESTIMATES_DIR)/busy/sim.log > $(POWER_ESTIMATES_DIR)/bad/dropped.log
	! cmp -s $(POWER_ESTIMATES_DIR)/busy/sim.log $(POWER_ESTIMATES_DIR)/bad/dropped.log
	status=0; python3 scripts/check_scene_run.py --meta $(SCENE_DIR)/busy/vectors_meta.txt \
	$(POWER_ESTIMATES_DIR)/bad/dropped.log > $(POWER_ESTIMATES_DIR)/bad/dropped.txt || status=$$?; \
	test $$status -eq 1 && grep '^FAIL' $(POWER_ESTIMATES_DIR)/bad/dropped.txt
# A run of the serializer-away scene in which the serializer left once less
	$(if $(AWAY_SCENES),sed 's/^SERIALIZER_AWAY absences \([0-9]*\)/SERIALIZER_AWAY absences 1\1/' $(POWER_ESTIMATES_DIR)/away/sim.log \
	> $(POWER_ESTIMATES_DIR)/bad/absence.log && ! cmp -s $(POWER_ESTIMATES_DIR)/away/sim.log $(POWER_ESTIMATES_DIR)/bad/absence.log && \
	{ status=0; python3 scripts/check_scene_run.py --meta $(SCENE_DIR)/away/vectors_meta.txt \
	$(POWER_ESTIMATES_DIR)/bad/absence.log > $(POWER_ESTIMATES_DIR)/bad/absence.txt || status=$$?; \
	test $$status -eq 1 && grep '^FAIL' $(POWER_ESTIMATES_DIR)/bad/absence.txt; })
# The busy scene's activity with the workload's counts
	status=0; $(POWER_ESTIMATES) --runs $(POWER_ESTIMATES_DIR) $(ESTIMATE_TYPICAL) \
	--scene busy $(POWER_DIR)/access/workload.log $(POWER_ESTIMATES_DIR)/busy/activity.saif \
	> $(POWER_ESTIMATES_DIR)/bad/pairing.txt || status=$$?; \
	test $$status -eq 1 && grep '^FAIL' $(POWER_ESTIMATES_DIR)/bad/pairing.txt
# The busy scene taken for the workload that sign-off measured
	status=0; $(POWER_ESTIMATES) --runs $(POWER_ESTIMATES_DIR) $(ESTIMATE_TYPICAL) \
	--reference busy $(POWER_DIR)/access/busy.log $(POWER_ESTIMATES_DIR)/busy/activity.saif \
	> $(POWER_ESTIMATES_DIR)/bad/reference.txt || status=$$?; \
	test $$status -eq 1 && grep '^FAIL' $(POWER_ESTIMATES_DIR)/bad/reference.txt
# The workload's activity with one net left out
	mkdir -p $(POWER_ESTIMATES_DIR)/bad/net_missing
	sed -f tests/cases/saif_net_missing.sed $(POWER_ESTIMATES_DIR)/workload_netlist/activity.saif \
	> $(POWER_ESTIMATES_DIR)/bad/net_missing/activity.saif
	! cmp -s $(POWER_ESTIMATES_DIR)/workload_netlist/activity.saif $(POWER_ESTIMATES_DIR)/bad/net_missing/activity.saif
	$(call power_corner,$(POWER_ESTIMATES_DIR)/bad/net_missing,typ_1p20V_25C,typ_1p20V_25C,$(abspath $(POWER_ESTIMATES_DIR))/bad/net_missing/activity.saif)
	status=0; $(POWER_ESTIMATES) --runs $(POWER_ESTIMATES_DIR)/bad $(ESTIMATE_TYPICAL) \
	--reference net_missing $(POWER_DIR)/access/workload.log $(POWER_ESTIMATES_DIR)/bad/net_missing/activity.saif \
	> $(POWER_ESTIMATES_DIR)/bad/net_missing.txt || status=$$?; \
	test $$status -eq 1 && grep '^FAIL' $(POWER_ESTIMATES_DIR)/bad/net_missing.txt

# Room left for a metal or spare-cell ECO on the signed layout: the spare
# clusters and their distance from the east escape beside BURST1 and from the
# compare-and-update registers, and the free tracks by signal layer at cuts
# across the east corridor and escape. It must fail on a layout without spares.
ECO_RESERVE = python3 scripts/eco_reserve.py --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(foreach macro,$(DESIGN_MACROS),--macro-lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
.PHONY: eco-reserve
eco-reserve: $(PNR_DIR)/final.def scripts/eco_reserve.py tests/cases/eco_reserve_no_spares.sed
	$(ECO_RESERVE) --def $(PNR_DIR)/final.def | tee $(PNR_DIR)/eco_reserve.txt
	sed -f tests/cases/eco_reserve_no_spares.sed $(PNR_DIR)/final.def > $(PNR_DIR)/eco_reserve_no_spares.def
	! cmp -s $(PNR_DIR)/final.def $(PNR_DIR)/eco_reserve_no_spares.def
	status=0; $(ECO_RESERVE) --def $(PNR_DIR)/eco_reserve_no_spares.def > $(PNR_DIR)/eco_reserve_no_spares.txt || status=$$?; \
	test $$status -eq 1 && grep '^FAIL' $(PNR_DIR)/eco_reserve_no_spares.txt
	rm -f $(PNR_DIR)/eco_reserve_no_spares.def

# Cell area against rows in each region of the placed layout, and the
# congestion of the placement's estimate and of the route stage's first
# global route, with the densest gcells
.PHONY: band-density congestion
band-density: $(PLACED_DEF) scripts/band_density.py
	python3 scripts/band_density.py --def $(PLACED_DEF) --settings flow/settings.tcl --settings $(LAYOUT_SETTINGS) --units \
	| tee $(PNR_DIR)/band_density.txt

congestion: $(PNR_DIR)/5_2_route.odb scripts/congestion_summary.py
	python3 scripts/congestion_summary.py --log $(PNR_DIR)/3_place.log --report $(PNR_DIR)/reports/place_congestion.rpt \
	| tee $(PNR_DIR)/congestion_place.txt
	python3 scripts/congestion_summary.py --log $(PNR_DIR)/5_2_route.log --report $(PNR_DIR)/reports/grt_congestion.rpt --table first \
	| tee $(PNR_DIR)/congestion_route.txt

# Ring protocol models (outside CI; needs the rumur package)
model:
	formal/run_models.sh
