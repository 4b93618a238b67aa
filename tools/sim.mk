# Bench runs under the Poppy simulator (four-state), one log per run. Each run takes the
# defines of the layout's design description, the RTL's and the bench's.
SIM_DEFINES = $(addprefix +define+,$(RTL_DEFINES) $(BENCH_DEFINES))
BENCH_TESTS ?= workload worst_strip overflow malformed backpressure config core_reset apb_reset registers vectors \
	abort_coding reset_coding flag_drop flag_clear flag_drop_with_clear flag_core_reset flag_apb_reset
POPPY_SEED ?= 1

.PHONY: bench
bench: $(foreach test,$(BENCH_TESTS),$(BUILD)/bench/$(test).log)

$(BUILD)/bench/%.log: $(call content,$(RTL) $(wildcard tb/*.sv) tb/bench.f $(GRADE_DESIGN))
	mkdir -p $(BUILD)/bench
	poppy sim -f tb/bench.f $(SIM_DEFINES) --top frame_store_tb --seed $(POPPY_SEED) +test=$* +period_ns=$(CLK_PERIOD) > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	tail -n 1 $@.run | grep -qx 'BENCH PASS' || { tail -20 $@.run; exit 1; }
	mv $@.run $@

# A short set at the other accepted background point counts, one log per count and test.
# The vector files hold four points, so vectors is left out.
POINTS_COUNTS ?= 2 3
POINTS_TESTS ?= workload worst_strip config random
POINTS_SEED ?= 3

.PHONY: bench-points
bench-points: $(foreach points,$(POINTS_COUNTS),$(foreach test,$(POINTS_TESTS),$(BUILD)/bench_points/$(points)/$(test).log))

$(BUILD)/bench_points/%.log: $(call content,$(RTL) $(wildcard tb/*.sv) tb/bench.f $(GRADE_DESIGN))
	mkdir -p $(dir $@)
	poppy sim -f tb/bench.f $(SIM_DEFINES) +define+BG_POINTS=$(*D) --top frame_store_tb --seed $(POPPY_SEED) +test=$(*F) +seed=$(POINTS_SEED) +period_ns=$(CLK_PERIOD) > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	tail -n 1 $@.run | grep -qx 'BENCH PASS' || { tail -20 $@.run; exit 1; }
	grep -m 1 ' background points' $@.run
	mv $@.run $@

# The RTL's power assertions, each seen to stop the workload run on a copy of the RTL with one
# fault that the bench's data cannot see, or can see only in some tests.
ASSERT_CASES ?= group_live skip_never upper_gate

.PHONY: assert-selftest
assert-selftest: $(foreach case,$(ASSERT_CASES),tests/cases/assert_$(case).sed)
	for case in $(ASSERT_CASES); do \
	  dir=$(BUILD)/assert_selftest/$$case; rm -rf $$dir; mkdir -p $$dir/rtl; \
	  for file in $(RTL); do sed -f tests/cases/assert_$$case.sed $$file > $$dir/$$file; done; \
	  if diff -rq rtl $$dir/rtl > /dev/null; then echo "assert_$$case.sed changed nothing"; exit 1; fi; \
	  sed 's|^-y rtl$$|-y '$$dir/rtl'|' tb/bench.f > $$dir/bench.f; \
	  status=0; poppy sim -f $$dir/bench.f $(SIM_DEFINES) --top frame_store_tb --seed $(POPPY_SEED) +test=workload \
	    +period_ns=$(CLK_PERIOD) > $$dir/sim.log 2>&1 || status=$$?; \
	  if test $$status -eq 0 || ! grep -q 'ProcAssertFail' $$dir/sim.log; then echo "$$case: not caught"; exit 1; fi; \
	  echo "$$case: $$(grep -m 1 ProcAssertFail $$dir/sim.log)"; \
	done

# The bank schedule check at the SRAM pins, seen to stop the workload run on a copy of the RTL
# whose 512x64 wrapper also reads in every write cycle, which changes nothing at the ports.
.PHONY: schedule-selftest
schedule-selftest: tests/cases/schedule_read_during_write.sed
	dir=$(BUILD)/schedule_selftest; rm -rf $$dir; mkdir -p $$dir/rtl; \
	for file in $(RTL); do sed -f tests/cases/schedule_read_during_write.sed $$file > $$dir/$$file; done; \
	if diff -rq rtl $$dir/rtl > /dev/null; then echo "schedule_read_during_write.sed changed nothing"; exit 1; fi; \
	sed 's|^-y rtl$$|-y '$$dir/rtl'|' tb/bench.f > $$dir/bench.f; \
	status=0; poppy sim -f $$dir/bench.f $(SIM_DEFINES) --top frame_store_tb --seed $(POPPY_SEED) +test=workload \
	  +period_ns=$(CLK_PERIOD) > $$dir/sim.log 2>&1 || status=$$?; \
	if test $$status -eq 0 || grep -qx 'BENCH PASS' $$dir/sim.log || ! grep -q 'A_REN and A_WEN both 1' $$dir/sim.log; then \
	  echo "schedule_read_during_write: not caught"; tail -20 $$dir/sim.log; exit 1; \
	fi; \
	echo "schedule_read_during_write: $$(grep -m 1 'A_REN and A_WEN both 1' $$dir/sim.log)"

# SRAM accesses and background write-backs counted in a bench run, for the power breakdown.
# The counters are bound to the SRAM wrappers and the background update beside the locked bench.
# A scene with plusargs of its own in POWER_SCENE_<name> runs with those, any other as the
# bench test of that name.
POWER_COUNTERS := tb/sram_access_count.sv tb/bg_skip_count.sv

$(BUILD)/power/access/%.log: $(call content,$(RTL) $(wildcard tb/*.sv) tb/bench.f $(GRADE_DESIGN))
	mkdir -p $(dir $@)
	poppy sim -f tb/bench.f $(SIM_DEFINES) $(POWER_COUNTERS) $(POWER_FILES_$*) --top frame_store_tb --seed $(POPPY_SEED) $(or $(POWER_SCENE_$*),+test=$*) \
	  +period_ns=$(CLK_PERIOD) > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	grep -qx 'BENCH PASS' $@.run || { tail -20 $@.run; exit 1; }
	test $$(grep -c '^SRAM_ACCESS ' $@.run) -eq 8 && grep -q '^BG_WRITEBACK ' $@.run || { tail -20 $@.run; exit 1; }
	mv $@.run $@

# Activity of a bench scene on a signed netlist, for the power estimates: folder, netlist, the
# scene's bench plusargs and any harness of the scene. The SAIF holds the block's nets and not the pins of its cells. A run
# that fails or does not pass the bench stops the recipe.
ACTIVITY_SIM_TIMEOUT := 1800
scene_activity = mkdir -p $(1) && printf '%s\n' +define+FUNCTIONAL $(SIM_DEFINES) -nospecify $(GATE_MODELS) $(2) \
	tb/frame_store_ref_pkg.sv tb/sram_schedule_check.sv tb/frame_store_tb.sv $(4) > $(1)/files.f && status=0 && \
	{ timeout $(ACTIVITY_SIM_TIMEOUT) poppy sim -f $(1)/files.f --top frame_store_tb --seed $(POPPY_SEED) \
	  --threads $(GATE_SIM_THREADS) $(3) +period_ns=$(CLK_PERIOD) --activity $(1)/activity.saif \
	  --activity-scope frame_store_tb.dut > $(1)/sim.log 2>&1 || status=$$?; } && \
	{ { test $$status -eq 0 && grep -qx 'BENCH PASS' $(1)/sim.log; } || { tail -20 $(1)/sim.log; exit 1; }; }

# Gate-level runs under the simulator, with the kit's cell and SRAM models and no timing
GATE_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(DESIGN_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v)
GATE_SIM_THREADS := 4
GATE_SIM_TIMEOUT := 600
SCAN_DIR ?= $(BUILD)/scan
XCHECK_DIR ?= $(BUILD)/xcheck
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt
XCHECK_SYNTH_NETLIST ?= $(SYNTH_DIR)/frame_store.v
XCHECK_PLACED_NETLIST ?= $(PLACED_NETLIST)
XCHECK_TB ?= tb/reset_xcheck_tb.sv

# One run as a shell command: folder, sources, top, more options. It writes the folder's sim.log
# and sim.time and leaves the exit status in $status, for the check that follows on the same line.
gate_sim = mkdir -p $(1) && printf '%s\n' +define+FUNCTIONAL -nospecify $(GATE_MODELS) $(2) > $(1)/files.f && \
	start=$$(date +%s%N) && status=0 && \
	{ timeout $(GATE_SIM_TIMEOUT) poppy sim -f $(1)/files.f $(4) --top $(3) --seed $(POPPY_SEED) --threads $(GATE_SIM_THREADS) > $(1)/sim.log 2>&1 || status=$$?; } && \
	echo "$(1): $$(( ($$(date +%s%N) - start) / 1000000 )) ms, exit $$status" | tee $(1)/sim.time

# A passing run exits 0 with its pass line. A bad case must exit non-zero with its fail line,
# so that a run that stopped for another reason is not taken as caught.
gate_pass = { test $$status -eq 0 && grep -q '^$(2) PASS' $(1)/sim.log; } || { tail -40 $(1)/sim.log; exit 1; }
gate_caught = { test $$status -ne 0 && grep -q '$(2) FAIL' $(1)/sim.log; } || { echo "$(1): not caught"; tail -40 $(1)/sim.log; exit 1; }

# Scan shift through every chain of the placed netlist
SCAN_BAD_NETLISTS ?= cut_link inverted_link cross_clock
SCAN_BAD_LISTS := swapped_order moved_flop
SCAN_CLOCKS := clk clk clk clk clk clk clk clk pclk
SCAN_CHECK = $(PYTHON) scripts/scan_shift.py --liberty $(SYNTH_LIBERTY) --clocks $(SCAN_CLOCKS)

.PHONY: scan-shift reset-xcheck

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) scripts/scan_shift.py tb/scan_shift_tb.sv \
	$(foreach case,$(SCAN_BAD_NETLISTS) $(SCAN_BAD_LISTS),tests/cases/scan_$(case).sed)
	rm -rf $(addprefix $(SCAN_DIR)/,placed $(SCAN_BAD_NETLISTS) $(SCAN_BAD_LISTS))
	mkdir -p $(SCAN_DIR)/placed
	$(SCAN_CHECK) --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --include $(SCAN_DIR)/placed/scan_chains.svh \
	| tee $(SCAN_DIR)/placed/chains.txt
	$(call gate_sim,$(SCAN_DIR)/placed,$(SCAN_NETLIST) tb/scan_shift_tb.sv,scan_shift_tb,+incdir+$(SCAN_DIR)/placed) && \
	$(call gate_pass,$(SCAN_DIR)/placed,SCAN SHIFT)
	sed -n '/^chain  clock/,/^SCAN SHIFT/p' $(SCAN_DIR)/placed/sim.log
	for case in $(SCAN_BAD_NETLISTS); do \
	  dir=$(SCAN_DIR)/$$case; mkdir -p $$dir; \
	  sed -f tests/cases/scan_$$case.sed $(SCAN_NETLIST) > $$dir/frame_store.v; \
	  if cmp -s $(SCAN_NETLIST) $$dir/frame_store.v; then echo "scan_$$case.sed changed nothing"; exit 1; fi; \
	  $(SCAN_CHECK) --chains $(SCAN_CHAINS) --netlist $$dir/frame_store.v --include $$dir/scan_chains.svh \
	    > $$dir/chains.txt || { cat $$dir/chains.txt; exit 1; }; \
	  $(call gate_sim,$$dir,$$dir/frame_store.v tb/scan_shift_tb.sv,scan_shift_tb,+incdir+$$dir) && \
	  $(call gate_caught,$$dir,SCAN SHIFT); \
	  grep -E '^ +[0-9]+ .*FAIL$$' $$dir/sim.log; \
	done
	for case in $(SCAN_BAD_LISTS); do \
	  dir=$(SCAN_DIR)/$$case; mkdir -p $$dir; \
	  sed -f tests/cases/scan_$$case.sed $(SCAN_CHAINS) > $$dir/scan_chains.txt; \
	  if cmp -s $(SCAN_CHAINS) $$dir/scan_chains.txt; then echo "scan_$$case.sed changed nothing"; exit 1; fi; \
	  if $(SCAN_CHECK) --chains $$dir/scan_chains.txt --netlist $(SCAN_NETLIST) --include $$dir/scan_chains.svh \
	    > $$dir/chains.txt; then \
	    $(call gate_sim,$$dir,$(SCAN_NETLIST) tb/scan_shift_tb.sv,scan_shift_tb,+incdir+$$dir) && \
	    $(call gate_caught,$$dir,SCAN SHIFT); \
	    grep -E '^ +[0-9]+ .*FAIL$$' $$dir/sim.log; \
	  else \
	    echo "$$dir: chain list check failed"; grep '^FAIL' $$dir/chains.txt; \
	  fi; \
	done

# Reset from an unknown state on the synthesized and the placed netlist
reset-xcheck: $(XCHECK_SYNTH_NETLIST) $(XCHECK_PLACED_NETLIST) $(XCHECK_TB) tests/cases/xcheck_no_reset.sed
	rm -rf $(addprefix $(XCHECK_DIR)/,synth placed no_reset known_start)
	$(call gate_sim,$(XCHECK_DIR)/synth,$(XCHECK_SYNTH_NETLIST) $(XCHECK_TB),reset_xcheck_tb,+bg_points=$(BG_POINTS) +ring_words=$(RING_WORDS) +period_ns=$(CLK_PERIOD)) && \
	$(call gate_pass,$(XCHECK_DIR)/synth,RESET XCHECK)
	$(call gate_sim,$(XCHECK_DIR)/placed,$(XCHECK_PLACED_NETLIST) $(XCHECK_TB),reset_xcheck_tb,+bg_points=$(BG_POINTS) +ring_words=$(RING_WORDS) +period_ns=$(CLK_PERIOD)) && \
	$(call gate_pass,$(XCHECK_DIR)/placed,RESET XCHECK)
	grep -E 'read 0x|samples|PASS' $(XCHECK_DIR)/synth/sim.log $(XCHECK_DIR)/placed/sim.log
	mkdir -p $(XCHECK_DIR)/no_reset
	sed -f tests/cases/xcheck_no_reset.sed $(XCHECK_SYNTH_NETLIST) > $(XCHECK_DIR)/no_reset/frame_store.v
	! cmp -s $(XCHECK_SYNTH_NETLIST) $(XCHECK_DIR)/no_reset/frame_store.v
	$(call gate_sim,$(XCHECK_DIR)/no_reset,$(XCHECK_DIR)/no_reset/frame_store.v $(XCHECK_TB),reset_xcheck_tb,+bg_points=$(BG_POINTS) +ring_words=$(RING_WORDS) +period_ns=$(CLK_PERIOD)) && \
	$(call gate_caught,$(XCHECK_DIR)/no_reset,RESET XCHECK)
	grep -m 3 ' ns  ' $(XCHECK_DIR)/no_reset/sim.log
# Flops that start at 0 instead of X must be refused, or a clean result would prove nothing.
	$(call gate_sim,$(XCHECK_DIR)/known_start,$(XCHECK_SYNTH_NETLIST) $(XCHECK_TB),reset_xcheck_tb,+bg_points=$(BG_POINTS) +ring_words=$(RING_WORDS) +period_ns=$(CLK_PERIOD) -initreg 0) && \
	$(call gate_caught,$(XCHECK_DIR)/known_start,RESET XCHECK)
	grep -m 3 'start' $(XCHECK_DIR)/known_start/sim.log
