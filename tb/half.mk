# run with: make -f tb/half.mk bench-half

HALF_BUILD ?= build/tb_part/half
HALF_TESTS ?= workload counts threshold eyes loads reset spare
HALF_PERIOD ?= 0.6896

design_list = $(shell python3 -c 'import json; d = json.load(open("designs/trn_partition.json")); print(" ".join($(1)))')
HALF_RTL := $(call design_list,d["files"])
HALF_BENCH := $(filter-out tb/trn_partition_tb.sv,$(call design_list,d["bench"]["files"])) tb/trn_partition_half_tb.sv

.PHONY: bench-half

$(HALF_BUILD)/Vtrn_partition_half_tb: $(HALF_RTL) $(HALF_BENCH) $(wildcard tb/partition/*.svh)
	mkdir -p $(HALF_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-WIDTH -j 4 -Itb/partition \
		--top-module trn_partition_half_tb -Mdir $(HALF_BUILD) $(HALF_RTL) $(HALF_BENCH) > $(HALF_BUILD)/build.log 2>&1

bench-half: $(HALF_BUILD)/Vtrn_partition_half_tb
	@failed=0; \
	for test in $(HALF_TESTS); do \
		$(HALF_BUILD)/Vtrn_partition_half_tb +test=$$test +period_ns=$(HALF_PERIOD) > $(HALF_BUILD)/$$test.log 2>&1; \
		last=$$(grep -v '^- ' $(HALF_BUILD)/$$test.log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(HALF_BUILD)/$$test.log; then \
			echo "half-rate $$test: pass"; \
		else \
			echo "half-rate $$test: fail, see $(HALF_BUILD)/$$test.log"; failed=1; \
		fi; \
		grep "^FIGURE" $(HALF_BUILD)/$$test.log || true; \
	done; \
	if [ $$failed = 0 ]; then echo "BENCH PASS"; else echo "BENCH FAIL"; exit 1; fi
