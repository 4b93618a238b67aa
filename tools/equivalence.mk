# Equivalence of a netlist with the RTL

EQCHECK ?= eqcheck
GATESYN ?= gatesyn
EQ_DIR ?= $(dir $(EQ_CANDIDATE))eqcheck
EQ_CANDIDATE ?= $(SYNTH_DIR)/frame_store.v
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_BUDGET ?= 1200
EQ_RTL_FILES ?= $(RTL_FILES)
EQ_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQ_MACRO_LIBERTY = $(foreach macro,$(DESIGN_MACROS),\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# A candidate with stitched chains (EQ_SCAN = 1) is compared in functional mode. scan_en is held
# at 0 and the scan outputs are taken off both designs.
EQ_SCAN ?= 0

# A candidate with a register that has no partner by name or structure, such as
# a spare flop taken into use by an ECO (EQ_RESET = 1), is compared from a reset
# of both domains held for four ticks.
EQ_RESET ?= 0

.PHONY: equivalence

equivalence: $(EQ_CANDIDATE)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top frame_store -G BG_POINTS=$(BG_POINTS) $(addprefix -D,$(RTL_DEFINES)) --lib $(EQ_LIBERTY) \
	$(addprefix --lib ,$(EQ_MACRO_LIBERTY)) $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out) \
	--findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(EQ_RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	|| { cat $(EQ_DIR)/ref.log; exit 1; }
ifeq ($(EQ_SCAN),1)
	perl -0pe 's/^(\s*module\s+frame_store\s*\([^;]*?)(?:\s*\bscan_out\b\s*,|,\s*\bscan_out\b(?=\s*\)))/$$1/m; s/\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;/wire$$1 scan_out;/' \
	$(EQ_CANDIDATE) > $(EQ_DIR)/in/net.v
	grep -q 'wire.*scan_out' $(EQ_DIR)/in/net.v
else
	cp $(EQ_CANDIDATE) $(EQ_DIR)/in/net.v
endif
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/stages
	libraries=$$(printf "'%s', " $(EQ_LIBERTY) $(EQ_MACRO_LIBERTY)); \
	sed -e "s|@LIBERTY@|$${libraries%, }|" -e 's|@BUDGET@|$(EQ_BUDGET)|' \
	-e '$(if $(filter 1,$(EQ_SCAN)),s|@CONSTANTS@|constants: {scan_en: 0}|,/@CONSTANTS@/d)' \
	-e '$(if $(filter 1,$(EQ_RESET)),s|^@RESET@||,/^@RESET@/d)' \
	tools/eqcheck/frame_store.yaml > $(EQ_DIR)/job.yaml
	status=0; (cd "$$(readlink -f $(EQ_DIR))" && $(EQCHECK) --config job.yaml) > $(EQ_DIR)/run.log 2>&1 || status=$$?; \
	grep -h 'Verdict' $(EQ_DIR)/run.log || tail -5 $(EQ_DIR)/run.log; test $$status -eq 0

# The 2,048-word build against release 2.1: its synthesized netlist, proved equal to
# main's RTL by make equivalence, is proved equal to the RTL of the release commit too.
RELEASE_2_1 := 246b2f7
RELEASE_2_1_RTL := $(BUILD)/release_2.1
.PHONY: equivalence-2.1
equivalence-2.1: $(SYNTH_DIR)/frame_store.v
	test "$(RING_WORDS)" = 2048
	rm -rf $(RELEASE_2_1_RTL)
	mkdir -p $(RELEASE_2_1_RTL)
	git archive $(RELEASE_2_1) rtl | tar -x -C $(RELEASE_2_1_RTL)
	$(MAKE) equivalence EQ_DIR=$(RELEASE_2_1_RTL)/eqcheck \
	EQ_RTL_FILES="$$(ls $(RELEASE_2_1_RTL)/rtl/*.sv | tr '\n' ' ')"
# The same proof must fail against release 2.1's RTL with another ID
	mkdir -p $(RELEASE_2_1_RTL)/bad
	cp -r $(RELEASE_2_1_RTL)/rtl $(RELEASE_2_1_RTL)/bad/
	sed -f tests/cases/release_id_changed.sed $(RELEASE_2_1_RTL)/rtl/csr.sv > $(RELEASE_2_1_RTL)/bad/rtl/csr.sv
	! cmp -s $(RELEASE_2_1_RTL)/rtl/csr.sv $(RELEASE_2_1_RTL)/bad/rtl/csr.sv
	status=0; $(MAKE) equivalence EQ_DIR=$(RELEASE_2_1_RTL)/bad/eqcheck \
	EQ_RTL_FILES="$$(ls $(RELEASE_2_1_RTL)/bad/rtl/*.sv | tr '\n' ' ')" > $(RELEASE_2_1_RTL)/bad.log 2>&1 || status=$$?; \
	test $$status -ne 0 && grep -h 'Verdict' $(RELEASE_2_1_RTL)/bad/eqcheck/run.log
