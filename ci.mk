# continuous integration: every step runs, leaves pass or fail in
# $(CI_OUT)/results, and the summary fails the run on any failure

CI_OUT := build/ci
CI_JOBS ?= 3
CI_CORES ?= 4
CI_LEVELS := trn_partition trn_top

# targets that the rest of the Makefile provides
CI_FLOW_TARGET ?= flow-ci
CI_EQUIV_TARGET ?= eqcheck-ci
CI_HALF_RATE_TARGET ?= bench-half

# what the flow leaves for each level
CI_FLOW_trn_partition := flow/partition
CI_FLOW_trn_top := flow/top
CI_PLACED_trn_partition ?= build/partition/detail_place.def
CI_ROUTED_trn_partition ?= build/partition/final.def
CI_ROUTED_trn_top ?= build/top/final.def
CI_SPEF_trn_partition ?= build/partition/final.spef
CI_SPEF_trn_top ?= build/top/final.spef
CI_PLACED_trn_top ?= build/top/detail_place.def
CI_FLOORPLAN_trn_partition ?= build/partition/floorplan.def
CI_ABSTRACT ?= build/partition/abstract
CI_BLOCK_LEFS_trn_top = $(CI_ABSTRACT)/trn_partition.lef
CI_BLOCK_LIBS_trn_top = $(CI_ABSTRACT)/trn_partition_ss.lib
CI_BAD_CASE := tests/cases/floorplan_bad_partition.json

signoff_run = signoff run signoff/$(1).toml -j $(CI_CORES) $(if $(filter trn_top,$(1)),-D abstract=$(CI_ABSTRACT))

# sources: lock, design and the benches on RTL, with mutants and line and
# branch coverage at each level
CI_SOURCE_CHECKS_trn_partition ?= lock,design,bench,mutants,coverage
CI_SOURCE_CHECKS_trn_top ?= lock,design,bench,mutants,coverage
define ci_sources
CI_STEPS += bench-$(1)
CI_CMD_bench-$(1) = $(call signoff_run,$(1)) --only $(CI_SOURCE_CHECKS_$(1)) --out $(CI_OUT)/so-$(1)-bench
endef

# each level's placed DEF: constraints and taps, macros, supplies and clock
# crossings, setup slack in each mode, and the floorplan and scan targets
define ci_layout
CI_STEPS += early-$(1) layout-$(1) goals-$(1) floorplan-$(1) slack-$(1)-func slack-$(1)-shift
CI_CMD_early-$(1) = $(call signoff_run,$(1)) --early $(CI_PLACED_$(1)) --out $(CI_OUT)/so-$(1)-early
CI_CMD_layout-$(1) = $(call signoff_run,$(1)) -D layout=$(CI_ROUTED_$(1)) --only lock,macros,grid,crossings --out $(CI_OUT)/so-$(1)-layout
# the goals need the bench's throughput and the placed outline in one run
CI_CMD_goals-$(1) = $(call signoff_run,$(1)) -D layout=$(CI_ROUTED_$(1)) --only bench,placement,goals --out $(CI_OUT)/so-$(1)-goals
CI_CMD_floorplan-$(1) = python3 scripts/check_floorplan.py --placed $(CI_PLACED_$(1)) --flow $(CI_FLOW_$(1)) \
	$(if $(CI_FLOORPLAN_$(1)),--floorplan $(CI_FLOORPLAN_$(1))) $(addprefix --lef ,$(CI_BLOCK_LEFS_$(1)))
CI_CMD_slack-$(1)-func = $(call slack,$(1),func)
CI_CMD_slack-$(1)-shift = $(call slack,$(1),shift)
endef

slack = LEVEL=$(1) MODE=$(2) DEF=$(CI_ROUTED_$(1)) SPEF=$(CI_SPEF_$(1)) SDC=constraints/$(1).$(2).sdc \
	BLOCK_LEFS="$(CI_BLOCK_LEFS_$(1))" BLOCK_LIBS="$(CI_BLOCK_LIBS_$(1))" \
	openroad -exit -no_init -threads $(CI_CORES) .ci/slack.tcl

CI_STEPS := flow equivalence half-rate floorplan-bad-input bump-sites
$(foreach level,$(CI_LEVELS),$(eval $(call ci_sources,$(level))))
$(foreach level,$(CI_LEVELS),$(eval $(call ci_layout,$(level))))

CI_CMD_flow = $(MAKE) --no-print-directory $(CI_FLOW_TARGET)
CI_CMD_equivalence = $(MAKE) --no-print-directory $(CI_EQUIV_TARGET)
CI_CMD_half-rate = $(MAKE) --no-print-directory -f tb/half.mk $(CI_HALF_RATE_TARGET)

# the floorplan check must still catch a deliberately bad partition
CI_CMD_floorplan-bad-input = python3 scripts/check_floorplan.py --placed $(CI_PLACED_trn_partition) \
	--floorplan $(CI_FLOORPLAN_trn_partition) --flow $(CI_FLOW_trn_partition) --case $(CI_BAD_CASE)

# the committed feed points must be those of the top's present outline and grid
CI_CMD_bump-sites = python3 signoff/bumps.py --def $(CI_PLACED_trn_top) | diff - signoff/trn_top.bumps.toml

# all that reads a layout waits for the flow, pass or fail
CI_AFTER_FLOW := equivalence floorplan-bad-input bump-sites $(filter early-% layout-% goals-% floorplan-% slack-%,$(CI_STEPS))
$(patsubst %,$(CI_OUT)/results/%,$(CI_AFTER_FLOW)): | $(CI_OUT)/results/flow

$(CI_OUT)/results/%:
	@mkdir -p $(CI_OUT)/results
	@echo "start $*"
	@if ( $(CI_CMD_$*) ) > $(CI_OUT)/$*.log 2>&1; then \
		echo pass > $@; echo "PASS $*"; \
	else \
		echo fail > $@; echo "FAIL $*, the end of $(CI_OUT)/$*.log:"; \
		tail -25 $(CI_OUT)/$*.log | sed 's/^/    /'; \
	fi

.PHONY: ci ci-steps
ci-steps: $(patsubst %,$(CI_OUT)/results/%,$(CI_STEPS))

ci:
	@rm -rf $(CI_OUT)
	@$(MAKE) --no-print-directory -j $(CI_JOBS) ci-steps
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		result=$$(cat $(CI_OUT)/results/$$step 2>/dev/null || echo missing); \
		printf '%-30s %s\n' $$step $$result; \
		if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
