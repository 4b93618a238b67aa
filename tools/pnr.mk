# Layout with laypnr from the floorplan to the final database and its views;
# pictures and the GDS with KLayout

LAYPNR ?= laypnr
PYTHON ?= python3
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)
PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(SYNTH_DIR)/frame_store.v
PNR_SDC ?= constraints/frame_store.sdc
PNR_SCRIPTS := flow/settings.tcl $(LAYOUT_SETTINGS) flow/setup.tcl flow/scan.tcl
# --no-guess stops a stage at a constraint that matches nothing or is dropped.
PNR_FLAGS ?= --no-guess
PLACED_DEF := $(PNR_DIR)/3_place.def
PLACED_NETLIST := $(PNR_DIR)/3_place.v
LAYOUT_PICTURE ?= $(PNR_DIR)/layout.png

# Every stage runs on 4 threads, also set by set_thread_count in flow/setup.tcl.
# Detailed routing alone runs on 8.
PNR_THREADS := 4
ROUTE_THREADS := 8
PNR_ENV = NETLIST=$(abspath $(PNR_NETLIST)) SDC_FILE=$(abspath $(PNR_SDC)) RESULTS_DIR=$(abspath $(PNR_DIR)) \
	ROUTE_THREADS=$(ROUTE_THREADS) LAYOUT_SETTINGS=$(abspath $(LAYOUT_SETTINGS)) MACRO_MASTERS="$(DESIGN_MACROS)" \
	DONT_USE_FILE=$(abspath $(SETUP_DIR)/dont_use.txt) PIN_REFERENCE=$(abspath $(PIN_REFERENCE))

# Runs one stage under the end checks that suit it (check_run), keeps its log and
# wall time, and on a failure shows the log's tail and removes the stage's
# database, so that the next make runs it again. A fourth argument sets the
# thread count of the session.
define pnr_stage
	mkdir -p $(PNR_DIR)
	printf 'check_run {%s}\n$(if $(and $(PLACE_SEED),$(filter 3_place,$(2))),source tools/place_seed.tcl\n)source %s\n' \
	  "$(3)" "flow/$(1).tcl" > $(PNR_DIR)/$(2).run.tcl
	start=$$(date +%s); \
	$(PNR_ENV) $(LAYPNR) -no_init -threads $(or $(4),$(PNR_THREADS)) $(PNR_FLAGS) -exit $(PNR_DIR)/$(2).run.tcl > $(PNR_DIR)/$(2).log 2>&1 \
	|| { tail -30 $(PNR_DIR)/$(2).log; rm -f $(PNR_DIR)/$(2).odb; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(PNR_DIR)/$(2).time
endef

.PHONY: floorplan pdn place picture check-floorplan equivalence-placed

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb
picture: $(LAYOUT_PICTURE)

# The floorplan places the pins from a reference abstract (PIN_REFERENCE).
$(PNR_DIR)/1_floorplan.odb: $(call content,flow/floorplan.tcl $(PNR_SCRIPTS) $(PNR_SDC) $(PIN_REFERENCE)) $(PNR_NETLIST) \
  $(SETUP_DIR)/approved_cells.txt
	$(call pnr_stage,floorplan,1_floorplan,)
	grep -E '^(Die|Keep-out|Utilization|Channel|Scan swap|Pins)' $(PNR_DIR)/1_floorplan.log || true

$(PNR_DIR)/2_pdn.odb: $(call content,flow/pdn.tcl $(PNR_SCRIPTS)) $(PNR_DIR)/1_floorplan.odb
	$(call pnr_stage,pdn,2_pdn,power_grid)

# A trial layout may start placement elsewhere (PLACE_SEED, in a build folder
# of its own): laypnr's global_placement then draws with that seed, through
# tools/place_seed.tcl. Unset, the placer keeps its default seed of 1.
PLACE_SEED ?=
$(PNR_DIR)/place_seed.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(PLACE_SEED)' > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

$(PNR_DIR)/3_place.odb: $(call content,flow/place.tcl flow/spares.tcl $(PNR_SCRIPTS) tools/place_seed.tcl) $(PNR_DIR)/2_pdn.odb \
  $(PNR_DIR)/place_seed.txt
	$(call pnr_stage,place,3_place,placement power_grid clocked)
	grep -E '^(Scan chain|SRAM|Spare|Design area|wns|tns|Total  )|GRT-9011' $(PNR_DIR)/3_place.log || true

$(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v $(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/3_place.odb

$(LAYOUT_PICTURE): $(call content,scripts/layout_picture.py scripts/check_floorplan.py $(LAYOUT_SETTINGS)) $(PLACED_DEF)
	$(PICTURE_PYTHON) scripts/layout_picture.py --def $(PLACED_DEF) --settings flow/settings.tcl --settings $(LAYOUT_SETTINGS) -o $@

# The check must pass on the placed design and miss on a copy with one macro
# flipped and on one with a pin moved.
CHAIN_LIST ?= $(PNR_DIR)/scan_chains.txt
FLOORPLAN_FLAGS ?=
FLOORPLAN_BAD_CASES ?= floorplan_bad floorplan_moved_pin
check-floorplan: $(PLACED_DEF) $(CHAIN_LIST) scripts/check_floorplan.py $(foreach case,$(FLOORPLAN_BAD_CASES),tests/cases/$(case).sed)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --chains $(CHAIN_LIST) $(FLOORPLAN_FLAGS) | tee $(PNR_DIR)/check_floorplan.txt
	for case in $(FLOORPLAN_BAD_CASES); do \
	  sed -f tests/cases/$$case.sed $(PLACED_DEF) > $(PNR_DIR)/$$case.def; \
	  if cmp -s $(PLACED_DEF) $(PNR_DIR)/$$case.def; then echo "$$case.sed changed nothing"; exit 1; fi; \
	  if $(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/$$case.def --chains $(CHAIN_LIST) $(FLOORPLAN_FLAGS) \
	    > $(PNR_DIR)/check_$$case.txt; then \
	    echo "the floorplan check passed $$case.sed"; exit 1; \
	  fi; \
	  grep '^MISS' $(PNR_DIR)/check_$$case.txt; \
	done
	$(if $(FLOORPLAN_OTHER_TARGETS),$(call floorplan_other_targets))

# A layout with targets of its own must miss when it is held to another
# layout's targets (FLOORPLAN_OTHER_TARGETS, that layout's settings).
define floorplan_other_targets
if $(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --chains $(CHAIN_LIST) $(filter --routed,$(FLOORPLAN_FLAGS)) \
	  --settings flow/settings.tcl --settings $(FLOORPLAN_OTHER_TARGETS) $(FLOORPLAN_PINS) > $(PNR_DIR)/check_other_targets.txt; then \
	  echo "the floorplan check passed the layout against $(FLOORPLAN_OTHER_TARGETS)"; exit 1; \
	fi
	grep '^MISS' $(PNR_DIR)/check_other_targets.txt
endef

# Equivalence of the placed netlist, with its chains stitched
equivalence-placed: $(PLACED_NETLIST)
	$(MAKE) equivalence EQ_CANDIDATE=$(PLACED_NETLIST) EQ_SCAN=1

# Clock tree, routing and finish
.PHONY: cts grt route final gds views check-views hold-area clock-report eco

cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_2_route.odb
final: $(PNR_DIR)/6_final.odb

# From the clock tree on, the slow and fast libraries are loaded together and
# hold the same cells (STA-9719); each corner's scene names its own. The end
# checks name no scene and take the first, the slow one (STA-1556).
TWO_CORNER_FLAGS := --allow STA-9719 --allow STA-1556
$(PNR_DIR)/4_cts.odb $(PNR_DIR)/5_2_route.odb $(PNR_DIR)/6_final.odb grt: private PNR_FLAGS += $(TWO_CORNER_FLAGS)
# The router names the technology LEF's density, current density and preferred
# enclosure rules, which it does not check (DRT-9890).
$(PNR_DIR)/5_2_route.odb $(PNR_DIR)/6_final.odb: private PNR_FLAGS += --allow DRT-9890

$(PNR_DIR)/4_cts.odb: $(call content,flow/cts.tcl $(PNR_SCRIPTS)) $(PNR_DIR)/3_place.odb
	$(call pnr_stage,cts,4_cts,placement power_grid clocked)
	grep -E '^(Tie|Port|SRAM|Tree|Registers|Setup|Hold|Design area)|RSZ-0032' $(PNR_DIR)/4_cts.log || true

# The route stage saves 5_1_grt on the way and stops there when the global
# routes overflow or miss timing by more than a little. grt stops there anyway,
# for trying settings.
grt: $(call content,flow/route.tcl $(PNR_SCRIPTS)) $(PNR_DIR)/4_cts.odb
	$(call pnr_stage,route,5_1_grt,placement)
	grep -E '^(Global|Repaired|Antenna)|GRT-901[01]' $(PNR_DIR)/5_1_grt.log || true
grt: private PNR_ENV += GLOBAL_ROUTE_ONLY=1

$(PNR_DIR)/5_2_route.odb: $(call content,flow/route.tcl $(PNR_SCRIPTS)) $(PNR_DIR)/4_cts.odb
	$(call pnr_stage,route,5_2_route,placement,$(ROUTE_THREADS))
	grep -E '^(Global|Repaired|Slew|Antenna|Repair on|Router violations)|GRT-901[01]' $(PNR_DIR)/5_2_route.log || true

$(PNR_DIR)/6_final.odb: $(call content,flow/finish.tcl $(PNR_SCRIPTS)) $(PNR_DIR)/5_2_route.odb
	$(call pnr_stage,finish,6_final,placement routed antennas)
	grep -E '^(Antenna|Router DRC|Final|Cells)' $(PNR_DIR)/6_final.log || true

$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v $(PNR_DIR)/6_final.spef: $(PNR_DIR)/6_final.odb

# The ECO round's database is the one signed off and handed over.
SIGNED_STAGE := 7_eco
$(PNR_DIR)/$(SIGNED_STAGE).def $(PNR_DIR)/$(SIGNED_STAGE).v $(PNR_DIR)/$(SIGNED_STAGE).spef $(PNR_DIR)/final.def: $(PNR_DIR)/$(SIGNED_STAGE).odb

# Hand-off views, one session each: the abstract, the scan order, each
# corner's timing and each mode's constraints. The timing model drops the
# exceptions that end inside the block, the bounded clock crossings, and so
# errs on the tight side (LPN-0006). The end checks of a view session leave
# timing out. Logs and run scripts go beside the views, in VIEWS_RUN_DIR, so
# that the views folder holds the hand-off set alone.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_RUN_DIR ?= $(BUILD)/views_run
VIEW_NAMES := abstract scan slow fast func shift capture
VIEW_MODES := func shift capture
VIEW_CORNERS := slow fast
VIEW_FLAGS := $(TWO_CORNER_FLAGS) --allow LPN-0006
VIEW_LOGS := $(foreach view,$(VIEW_NAMES),$(VIEWS_RUN_DIR)/$(view).log)
views: check-views
	ls -l $(VIEWS_DIR)

$(VIEWS_DIR)/frame_store.v: $(PNR_DIR)/$(SIGNED_STAGE).v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_RUN_DIR)/%.log: $(call content,flow/views.tcl $(PNR_SCRIPTS)) $(PNR_DIR)/$(SIGNED_STAGE).odb
	mkdir -p $(VIEWS_DIR) $(VIEWS_RUN_DIR)
	printf 'check_run {placement routed}\nsource %s\n' flow/views.tcl > $(VIEWS_RUN_DIR)/$*.run.tcl
	$(PNR_ENV) VIEW=$* VIEW_STAGE=$(SIGNED_STAGE) VIEWS_DIR=$(abspath $(VIEWS_DIR)) $(LAYPNR) -no_init -threads $(PNR_THREADS) \
	  $(PNR_FLAGS) $(VIEW_FLAGS) -exit $(VIEWS_RUN_DIR)/$*.run.tcl > $@.run 2>&1 || { tail -30 $@.run; exit 1; }
	mv $@.run $@

# Each corner's timing view is timed with that corner's parasitics.
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_RUN_DIR)/$(corner).log): $(VIEWS_RUN_DIR)/%.log: $(VIEWS_DIR)/frame_store_%.spef

# Each mode's constraints take their reference register from both corners.
$(foreach mode,$(VIEW_MODES),$(VIEWS_RUN_DIR)/$(mode).log): $(call content,$(PNR_SDC)) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/frame_store_$(corner).spef)

# Parasitics by corner, extracted as sign-off extracts them. The router's own
# extraction gave 3% more wire capacitance in all than sign-off's on the signed
# layout, and up to 2.9 times on single nets, and it cannot scale a corner
# (adjust_rc), so OpenROAD extracts these from the signed DEF.
OPENROAD ?= openroad
$(VIEWS_DIR)/frame_store_%.spef: $(call content,flow/parasitics.tcl flow/settings.tcl) $(PNR_DIR)/$(SIGNED_STAGE).def
	mkdir -p $(VIEWS_DIR) $(VIEWS_RUN_DIR)
	$(PNR_ENV) CORNER=$* VIEW_STAGE=$(SIGNED_STAGE) VIEWS_DIR=$(abspath $(VIEWS_DIR)) $(OPENROAD) -no_splash -no_init -threads 1 \
	  -exit flow/parasitics.tcl > $(VIEWS_RUN_DIR)/parasitics_$*.log 2>&1 \
	|| { tail -20 $(VIEWS_RUN_DIR)/parasitics_$*.log; rm -f $@; exit 1; }

# The delivered set read back in clean sessions, first in the router as a
# timer for each corner, then against the signed DEF and the RTL. The check
# must also miss on an abstract whose keep-out is open on TopMetal2.
VIEWS_CHECK_DIR ?= $(BUILD)/views_check
VIEWS_SAME_ABSTRACT ?=
VIEWS_CHECK_ARGS = --views $(VIEWS_DIR) --def $(PNR_DIR)/$(SIGNED_STAGE).def \
	--timer $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK_DIR)/timer_$(corner).log) \
	$(if $(VIEWS_SAME_ABSTRACT),--same-abstract $(VIEWS_SAME_ABSTRACT))
# A moved pin must fail it too, against the signed layout and any earlier
# abstract that is to be matched. The layout's settings name its own case.
VIEWS_BAD_CASES ?= views_open_keepout views_moved_pin
check-views: scripts/check_views.py scripts/check_views.tcl $(foreach case,$(VIEWS_BAD_CASES),tests/cases/$(case).sed) $(VIEW_LOGS) \
  $(VIEWS_DIR)/frame_store.gds $(VIEWS_DIR)/frame_store.v
	mkdir -p $(VIEWS_CHECK_DIR)
	for corner in $(VIEW_CORNERS); do \
	  VIEWS_DIR=$(abspath $(VIEWS_DIR)) CORNER=$$corner MACRO_MASTERS="$(DESIGN_MACROS)" $(LAYPNR) -no_init -threads $(PNR_THREADS) -exit scripts/check_views.tcl \
	    > $(VIEWS_CHECK_DIR)/timer_$$corner.log 2>&1 || { tail -20 $(VIEWS_CHECK_DIR)/timer_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/check_views.py $(VIEWS_CHECK_ARGS) | tee $(VIEWS_CHECK_DIR)/check_views.txt
	for case in $(VIEWS_BAD_CASES); do \
	  sed -f tests/cases/$$case.sed $(VIEWS_DIR)/frame_store.lef > $(VIEWS_CHECK_DIR)/$$case.lef; \
	  if cmp -s $(VIEWS_DIR)/frame_store.lef $(VIEWS_CHECK_DIR)/$$case.lef; then echo "$$case.sed changed nothing"; exit 1; fi; \
	  if $(PYTHON) scripts/check_views.py $(VIEWS_CHECK_ARGS) --lef $(VIEWS_CHECK_DIR)/$$case.lef \
	    > $(VIEWS_CHECK_DIR)/check_$$case.txt; then \
	    echo "check_views.py passed $$case.sed"; exit 1; \
	  fi; \
	  grep '^MISS' $(VIEWS_CHECK_DIR)/check_$$case.txt; \
	done

# GDS: KLayout merges the kit's cell and SRAM layouts into the routed DEF.
GDS_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)
$(PNR_DIR)/final.gds: $(call content,scripts/stream_gds.py) $(PNR_DIR)/final.def
	$(GDS_PYTHON) scripts/stream_gds.py --def $(PNR_DIR)/final.def -o $@ > $(PNR_DIR)/gds.log 2>&1 \
	|| { tail -20 $(PNR_DIR)/gds.log; rm -f $@; exit 1; }
	tail -3 $(PNR_DIR)/gds.log
gds: $(PNR_DIR)/final.gds

$(VIEWS_DIR)/frame_store.gds: $(PNR_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Hold-buffer share of the cell area; the check must also miss on a netlist
# heavy with hold buffers.
HOLD_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
hold-area: scripts/hold_area.py $(PNR_DIR)/$(SIGNED_STAGE).v
	$(PYTHON) scripts/hold_area.py $(PNR_DIR)/$(SIGNED_STAGE).v --liberty $(HOLD_LIBERTY) | tee $(PNR_DIR)/hold_area.txt
	if $(PYTHON) scripts/hold_area.py tests/cases/hold_heavy.v --liberty $(HOLD_LIBERTY) > $(PNR_DIR)/hold_area_bad.txt; then \
	  echo "hold_area.py passed a netlist heavy with hold buffers"; exit 1; \
	fi
	grep '^MISS' $(PNR_DIR)/hold_area_bad.txt

# Register arrival spread, insertion delay and SRAM lead of the routed tree,
# and the clock branches that cross a macro; the checks must also miss on an
# SRAM clocked late and on a channel tap moved beyond two macros.
CLOCK_STAGE ?= $(SIGNED_STAGE)
# Where the layout has late read registers, the report must also miss on the
# same arrivals with the late branch's delay taken out.
CLOCK_LATE_CASE := $(if $(LATE_READ),tests/cases/clock_late_removed.awk)
define clock_late_case
awk -f $(CLOCK_LATE_CASE) $(PNR_DIR)/clock_arrivals.txt $(PNR_DIR)/clock_arrivals.txt > $(PNR_DIR)/clock_late_removed.txt
	! cmp -s $(PNR_DIR)/clock_arrivals.txt $(PNR_DIR)/clock_late_removed.txt
	if ARRIVALS=$(PNR_DIR)/clock_late_removed.txt tclsh scripts/clock_report.tcl > $(PNR_DIR)/clock_report_late_removed.txt; then \
	  echo "clock_report.tcl passed the late read branch without its delay"; exit 1; \
	fi
	grep '^MISS' $(PNR_DIR)/clock_report_late_removed.txt
endef
CROSSING_LEFS = --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(DESIGN_MACROS),--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
clock-report: scripts/clock_report.tcl scripts/clock_crossing.py tests/cases/clock_tap_moved.sed $(PNR_DIR)/$(CLOCK_STAGE).odb
	$(PNR_ENV) STAGE=$(CLOCK_STAGE) ARRIVALS=$(abspath $(PNR_DIR))/clock_arrivals.txt $(LAYPNR) -no_init \
	  -threads $(PNR_THREADS) $(PNR_FLAGS) $(TWO_CORNER_FLAGS) -exit scripts/clock_report.tcl > $(PNR_DIR)/clock_report.log 2>&1 \
	|| { tail -20 $(PNR_DIR)/clock_report.log; exit 1; }
	sed -n '/^scene/,$$p' $(PNR_DIR)/clock_report.log | tee $(PNR_DIR)/clock_report.txt
	if ARRIVALS=tests/cases/clock_sram_late.txt tclsh scripts/clock_report.tcl > $(PNR_DIR)/clock_report_bad.txt; then \
	  echo "clock_report.tcl passed an SRAM clocked late"; exit 1; \
	fi
	grep '^MISS' $(PNR_DIR)/clock_report_bad.txt
	$(if $(CLOCK_LATE_CASE),$(call clock_late_case))
	$(PYTHON) scripts/clock_crossing.py --def $(PNR_DIR)/$(CLOCK_STAGE).def $(CROSSING_LEFS) | tee $(PNR_DIR)/clock_crossing.txt
	sed -f tests/cases/clock_tap_moved.sed $(PNR_DIR)/$(CLOCK_STAGE).def > $(PNR_DIR)/clock_tap_moved.def
	! cmp -s $(PNR_DIR)/$(CLOCK_STAGE).def $(PNR_DIR)/clock_tap_moved.def
	if $(PYTHON) scripts/clock_crossing.py --def $(PNR_DIR)/clock_tap_moved.def $(CROSSING_LEFS) > $(PNR_DIR)/clock_crossing_bad.txt; then \
	  echo "clock_crossing.py passed a tap moved beyond two macros"; exit 1; \
	fi
	grep -m 3 '^MISS' $(PNR_DIR)/clock_crossing_bad.txt

# ECO round on the final database; with no edits it only refills and checks.
eco: $(PNR_DIR)/7_eco.odb
$(PNR_DIR)/7_eco.odb: $(call content,flow/eco.tcl $(PNR_SCRIPTS)) $(PNR_DIR)/6_final.odb
	$(call pnr_stage,eco,7_eco,placement routed antennas,$(ROUTE_THREADS))
	grep -E '^(ECO|Antenna|Router DRC)' $(PNR_DIR)/7_eco.log || true
	cp $(PNR_DIR)/7_eco.def $(PNR_DIR)/final.def
# A buffer that the round puts at a channel's mouth joins a net with extracted
# parasitics, which the timer then estimates anew until the next extraction (STA-3192).
$(PNR_DIR)/7_eco.odb: private PNR_FLAGS += $(TWO_CORNER_FLAGS) --allow DRT-9890 --allow STA-3192

# Worst setup path (and hold, from the tree on) of each functional group at one
# stage, at the slow corner; the full paths go to reports/STAGE_groups.rpt.
GROUPS_STAGE ?= 3_place
.PHONY: path-groups
path-groups: scripts/path_groups.tcl $(PNR_DIR)/$(GROUPS_STAGE).odb
	printf 'check_run {placement}\nsource %s\n' scripts/path_groups.tcl > $(PNR_DIR)/groups_$(GROUPS_STAGE).run.tcl
	$(PNR_ENV) STAGE=$(GROUPS_STAGE) $(LAYPNR) -no_init -threads $(PNR_THREADS) $(PNR_FLAGS) \
	  -exit $(PNR_DIR)/groups_$(GROUPS_STAGE).run.tcl > $(PNR_DIR)/groups_$(GROUPS_STAGE).log 2>&1 \
	|| { tail -20 $(PNR_DIR)/groups_$(GROUPS_STAGE).log; exit 1; }
	sed -n '/^Groups at/,$$p' $(PNR_DIR)/groups_$(GROUPS_STAGE).log | tee $(PNR_DIR)/groups_$(GROUPS_STAGE).txt

# Late read branches of a stage: each burst macro's clock and its read
# registers' clock at both corners, the derated lead, the hold of the entry
# paths and the hold buffers they took, and the worst path that the late
# registers launch.
LATE_STAGE ?= $(SIGNED_STAGE)
.PHONY: late-branch
late-branch: scripts/late_branch.tcl $(PNR_DIR)/$(LATE_STAGE).odb
	printf 'check_run {placement}\nsource %s\n' scripts/late_branch.tcl > $(PNR_DIR)/late_branch_$(LATE_STAGE).run.tcl
	$(PNR_ENV) STAGE=$(LATE_STAGE) $(LAYPNR) -no_init -threads $(PNR_THREADS) $(PNR_FLAGS) $(TWO_CORNER_FLAGS) \
	  -exit $(PNR_DIR)/late_branch_$(LATE_STAGE).run.tcl > $(PNR_DIR)/late_branch_$(LATE_STAGE).log 2>&1 \
	|| { tail -20 $(PNR_DIR)/late_branch_$(LATE_STAGE).log; exit 1; }
	sed -n '/^Late read branches at/,$$p' $(PNR_DIR)/late_branch_$(LATE_STAGE).log | tee $(PNR_DIR)/late_branch_$(LATE_STAGE).txt
