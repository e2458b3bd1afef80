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
CI_DRC_REPORT_trn_partition ?= build/partition/reports/detail_route_drc.rpt
CI_DRC_REPORT_trn_top ?= build/top/reports/detail_route_drc.rpt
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

# each level's placed and routed DEF: constraints and taps, macros, supplies,
# clock crossings, the router's work (shorts, opens and the technology's
# rules), setup slack at SS and hold slack at FF in each mode, and the
# floorplan and scan targets
define ci_layout
CI_STEPS += early-$(1) layout-$(1) routing-$(1) goals-$(1) floorplan-$(1)
CI_STEPS += slack-$(1)-func slack-$(1)-shift hold-$(1)-func hold-$(1)-shift
CI_CMD_early-$(1) = $(call signoff_run,$(1)) --early $(CI_PLACED_$(1)) --out $(CI_OUT)/so-$(1)-early
CI_CMD_layout-$(1) = $(call signoff_run,$(1)) -D layout=$(CI_ROUTED_$(1)) --only lock,macros,grid,crossings --out $(CI_OUT)/so-$(1)-layout
CI_CMD_routing-$(1) = $(call routing,$(1),$(CI_ROUTED_$(1)),$(CI_DRC_REPORT_$(1)))
# the goals need the bench's throughput and the placed outline in one run
CI_CMD_goals-$(1) = $(call signoff_run,$(1)) -D layout=$(CI_ROUTED_$(1)) --only bench,placement,goals --out $(CI_OUT)/so-$(1)-goals
CI_CMD_floorplan-$(1) = python3 scripts/check_floorplan.py --placed $(CI_PLACED_$(1)) --flow $(CI_FLOW_$(1)) \
	$(if $(CI_FLOORPLAN_$(1)),--floorplan $(CI_FLOORPLAN_$(1))) $(addprefix --lef ,$(CI_BLOCK_LEFS_$(1)))
CI_CMD_slack-$(1)-func = $(call slack,$(1),func,setup)
CI_CMD_slack-$(1)-shift = $(call slack,$(1),shift,setup)
CI_CMD_hold-$(1)-func = $(call slack,$(1),func,hold)
CI_CMD_hold-$(1)-shift = $(call slack,$(1),shift,hold)
endef

slack = LEVEL=$(1) MODE=$(2) CHECK=$(3) DEF=$(CI_ROUTED_$(1)) SPEF=$(CI_SPEF_$(1)) SDC=$(if $(4),$(4),constraints/$(1).$(2).sdc) \
	BLOCK_LEFS="$(CI_BLOCK_LEFS_$(1))" BLOCK_LIBS="$(CI_BLOCK_LIBS_$(1))" \
	openroad -exit -no_init -threads $(CI_CORES) .ci/slack.tcl

routing = LEVEL=$(1) DEF=$(2) DRC_REPORT=$(3) BLOCK_LEFS="$(CI_BLOCK_LEFS_$(1))" \
	openroad -exit -no_init -threads 2 .ci/routing.tcl

# a gate passes a bad input only by a miss that pending does not list
expect_miss = { ( $(1) ) > $(CI_OUT)/$(2).log 2>&1; test $$? -eq 1 && grep -q 'does not list it' $(CI_OUT)/$(2).log \
	&& echo "$(2): failed as it must"; }

CI_STEPS := flow equivalence half-rate floorplan-bad-input routing-bad-input hold-bad-input bump-sites
$(foreach level,$(CI_LEVELS),$(eval $(call ci_sources,$(level))))
$(foreach level,$(CI_LEVELS),$(eval $(call ci_layout,$(level))))

CI_CMD_flow = $(MAKE) --no-print-directory $(CI_FLOW_TARGET)
CI_CMD_equivalence = $(MAKE) --no-print-directory $(CI_EQUIV_TARGET)
CI_CMD_half-rate = $(MAKE) --no-print-directory -f tb/half.mk $(CI_HALF_RATE_TARGET)

# the floorplan check must still catch a deliberately bad partition
CI_CMD_floorplan-bad-input = python3 scripts/check_floorplan.py --placed $(CI_PLACED_trn_partition) \
	--floorplan $(CI_FLOORPLAN_trn_partition) --flow $(CI_FLOW_trn_partition) --case $(CI_BAD_CASE)

# the routing and hold gates must still catch a net without wires, a router
# violation and a hold miss
CI_CMD_routing-bad-input = python3 .ci/unroute.py $(CI_ROUTED_trn_partition) $(CI_OUT)/unrouted.def \
	&& $(call expect_miss,$(call routing,trn_partition,$(CI_OUT)/unrouted.def,$(CI_DRC_REPORT_trn_partition)),bad-unrouted) \
	&& $(call expect_miss,$(call routing,trn_partition,$(CI_ROUTED_trn_partition),tests/cases/route_bad_drc.rpt),bad-violation)
CI_CMD_hold-bad-input = $(call expect_miss,$(call slack,trn_partition,func,hold,tests/cases/hold_bad_partition.sdc),bad-hold)

# the committed feed points must be those of the top's present outline and grid
CI_CMD_bump-sites = python3 signoff/bumps.py --def $(CI_PLACED_trn_top) | diff - signoff/trn_top.bumps.toml

# all that reads a layout waits for the flow, pass or fail
CI_AFTER_FLOW := equivalence floorplan-bad-input routing-bad-input hold-bad-input bump-sites $(filter early-% layout-% routing-% goals-% floorplan-% slack-% hold-%,$(CI_STEPS))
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
