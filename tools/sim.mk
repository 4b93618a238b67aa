# Bench runs under the Poppy simulator (four-state), one log per run
BENCH_TESTS ?= workload worst_strip overflow malformed backpressure config core_reset apb_reset registers vectors
POPPY_SEED ?= 1

.PHONY: bench
bench: $(foreach test,$(BENCH_TESTS),$(BUILD)/bench/$(test).log)

$(BUILD)/bench/%.log: $(RTL) $(wildcard tb/*.sv) tb/bench.f
	mkdir -p $(BUILD)/bench
	poppy sim -f tb/bench.f --top frame_store_tb --seed $(POPPY_SEED) +test=$* +period_ns=8.47 > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	tail -n 1 $@.run | grep -qx 'BENCH PASS' || { tail -20 $@.run; exit 1; }
	mv $@.run $@
