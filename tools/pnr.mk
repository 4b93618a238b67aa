# Floorplan, power grid, scan and placement with laypnr, pictures with KLayout

LAYPNR ?= laypnr
PYTHON ?= python3
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)
PNR_DIR ?= build/pnr
PNR_NETLIST ?= $(SYNTH_DIR)/frame_store.v
PNR_SDC ?= constraints/frame_store.sdc
PNR_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/scan.tcl
# --no-guess stops a stage at a constraint that matches nothing or is dropped.
# STA-9764 counts the scan enable pins, which only a set_max_delay from scan_en
# reaches in the layout mode, as unconstrained; flow/place.tcl judges them itself.
PNR_FLAGS ?= --no-guess --allow STA-9764
PLACED_DEF := $(PNR_DIR)/3_place.def
PLACED_NETLIST := $(PNR_DIR)/3_place.v
LAYOUT_PICTURE ?= $(PNR_DIR)/layout.png

# Every stage runs on 4 threads, also set by set_thread_count in flow/setup.tcl
PNR_THREADS := 4
PNR_ENV = NETLIST=$(abspath $(PNR_NETLIST)) SDC_FILE=$(abspath $(PNR_SDC)) RESULTS_DIR=$(abspath $(PNR_DIR))

# Runs one stage under the end checks that suit it (check_run), keeps its log and
# wall time, and on a failure shows the log's tail and removes the stage's
# database, so that the next make runs it again
define pnr_stage
	mkdir -p $(PNR_DIR)
	printf 'check_run {%s}\nsource %s\n' "$(3)" "flow/$(1).tcl" > $(PNR_DIR)/$(2).run.tcl
	start=$$(date +%s); \
	$(PNR_ENV) $(LAYPNR) -no_init -threads $(PNR_THREADS) $(PNR_FLAGS) -exit $(PNR_DIR)/$(2).run.tcl > $(PNR_DIR)/$(2).log 2>&1 \
	|| { tail -30 $(PNR_DIR)/$(2).log; rm -f $(PNR_DIR)/$(2).odb; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(PNR_DIR)/$(2).time
endef

.PHONY: floorplan pdn place picture check-floorplan equivalence-placed

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb
picture: $(LAYOUT_PICTURE)

$(PNR_DIR)/1_floorplan.odb: flow/floorplan.tcl $(PNR_SCRIPTS) $(PNR_NETLIST) $(PNR_SDC) $(SETUP_DIR)/approved_cells.txt
	$(call pnr_stage,floorplan,1_floorplan,)
	grep -E '^(Die|Keep-out|Utilization|Channel|Scan swap)' $(PNR_DIR)/1_floorplan.log || true

$(PNR_DIR)/2_pdn.odb: flow/pdn.tcl $(PNR_SCRIPTS) $(PNR_DIR)/1_floorplan.odb
	$(call pnr_stage,pdn,2_pdn,power_grid)

$(PNR_DIR)/3_place.odb: flow/place.tcl $(PNR_SCRIPTS) $(PNR_DIR)/2_pdn.odb
	$(call pnr_stage,place,3_place,placement power_grid clocked)
	grep -E '^(Scan chain|Design area|wns|tns|Total  )|GRT-9011' $(PNR_DIR)/3_place.log || true

$(PLACED_DEF) $(PLACED_NETLIST) $(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/3_place.odb

$(LAYOUT_PICTURE): scripts/layout_picture.py scripts/check_floorplan.py $(PLACED_DEF)
	$(PICTURE_PYTHON) scripts/layout_picture.py --def $(PLACED_DEF) -o $@

# The check must pass on the placed design and miss on a copy with one macro flipped.
check-floorplan: $(PLACED_DEF) $(PNR_DIR)/scan_chains.txt
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) | tee $(PNR_DIR)/check_floorplan.txt
	sed -f tests/cases/floorplan_bad.sed $(PLACED_DEF) > $(PNR_DIR)/floorplan_bad.def
	if cmp -s $(PLACED_DEF) $(PNR_DIR)/floorplan_bad.def; then echo "floorplan_bad.sed changed nothing"; exit 1; fi
	if $(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/floorplan_bad.def --chains $(PNR_DIR)/scan_chains.txt \
	  > $(PNR_DIR)/check_floorplan_bad.txt; then \
	  echo "the floorplan check passed a flipped macro"; exit 1; \
	fi
	grep '^MISS' $(PNR_DIR)/check_floorplan_bad.txt

# Equivalence of the placed netlist, with its chains stitched
equivalence-placed: $(PLACED_NETLIST)
	$(MAKE) equivalence EQ_CANDIDATE=$(PLACED_NETLIST) EQ_SCAN=1
