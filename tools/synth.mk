# Cell list and synthesis

PYTHON ?= python3
GATESYN ?= gatesyn
BG_POINTS ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_SDC ?= constraints/frame_store.sdc
SYNTH_DIR ?= $(BUILD)/synth
SETUP_DIR ?= $(BUILD)/setup
SYNTH_UNITS ?= pix_ingress quad_accum strip_buffer bg_update block_coder slot_packer \
	slot_alloc burst_store drain apb_bridge csr
SYNTH_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: setup synth

setup: $(SETUP_DIR)/approved_cells.txt

$(SETUP_DIR)/approved_cells.txt: $(call content,scripts/cell_list.py) $(SYNTH_LIBERTY)
	mkdir -p $(SETUP_DIR)
	$(PYTHON) scripts/cell_list.py --liberty $(SYNTH_LIBERTY) --out $(SETUP_DIR) > $(SETUP_DIR)/cell_list.log \
	|| { cat $(SETUP_DIR)/cell_list.log; rm -f $@; exit 1; }
	tail -4 $(SETUP_DIR)/cell_list.log

synth: $(SYNTH_DIR)/frame_store.v $(SYNTH_DIR)/counts.txt

# The netlist is checked against the approved list before it counts as built.
# The grade's design description gives the core clock period (CLK_PERIOD) that the constraints read.
$(SYNTH_DIR)/frame_store.v: $(call content,$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(GRADE_DESIGN)) $(SETUP_DIR)/approved_cells.txt
	rm -rf $(SYNTH_DIR)/stages $@
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) RTL_FILES="$(RTL_FILES)" BG_POINTS=$(BG_POINTS) \
	RTL_DEFINES="$(RTL_DEFINES)" MACROS="$(DESIGN_MACROS)" \
	APPROVED_CELLS=$(SETUP_DIR)/approved_cells.txt \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl flat > $(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log || true
	$(PYTHON) scripts/check_cells.py --approved $(SETUP_DIR)/approved_cells.txt \
	--physical $(SETUP_DIR)/physical_cells.txt $@ > $(SYNTH_DIR)/check_cells.txt \
	|| { cat $(SYNTH_DIR)/check_cells.txt; mv $@ $@.rejected; exit 1; }
	tail -1 $(SYNTH_DIR)/check_cells.txt

$(SYNTH_DIR)/counts.txt: $(SYNTH_DIR)/frame_store.v
	mkdir -p $(SYNTH_DIR)/units
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) RTL_FILES="$(RTL_FILES)" BG_POINTS=$(BG_POINTS) \
	RTL_DEFINES="$(RTL_DEFINES)" MACROS="$(DESIGN_MACROS)" \
	APPROVED_CELLS=$(SETUP_DIR)/approved_cells.txt SYNTH_UNITS="$(SYNTH_UNITS)" \
	$(GATESYN) tools/synth.tcl units > $(SYNTH_DIR)/units/synth.log 2>&1 \
	|| { tail -20 $(SYNTH_DIR)/units/synth.log; exit 1; }
	cat $@
