# kit-update ECO of both levels on their frozen routed databases, included
# by the Makefile

include tools/eco_tools.mk

.PHONY: eco-kit eco-counts eco-frozen-timing eco-partition eco-abstract eco-top eco-signoff-config \
	eco-checks eco-banned eco-changes eco-flat-timing eco-scan-shift eco-ir-spread eco-equivalence \
	eco-vt-share eco-checks-cases FORCE

ECO_OUT = $(BUILD)/eco
ECO_KIT = $(ECO_OUT)/kit
ECO_PLATFORM = $(FLOW_HOME)/platforms/asap7
ECO_LEVELS := partition top

# the frozen databases and their views, by default those of the release
# candidate in the build folder
ECO_FROZEN_partition ?= $(BUILD)/partition
ECO_FROZEN_top ?= $(BUILD)/top
ECO_FROZEN_ABSTRACT ?= $(ECO_FROZEN_partition)/abstract
define frozen_files
ECO_FROZEN_ODB_$(1) ?= $$(ECO_FROZEN_$(1))/final.odb
ECO_FROZEN_DEF_$(1) ?= $$(ECO_FROZEN_$(1))/final.def
ECO_FROZEN_NETLIST_$(1) ?= $$(ECO_FROZEN_$(1))/final.v
ECO_FROZEN_STAGES_$(1) ?= $$(ECO_FROZEN_$(1))/stages
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call frozen_files,$(level))))

ECO_DESIGN_partition := trn_partition
ECO_DESIGN_top := trn_top
ECO_SDC_partition := constraints/trn_partition.func.sdc
ECO_SDC_top := constraints/trn_top.func.sdc
ECO_ENV_top := FLOW_PHY_OUTPUT_MARGIN=25

# the top is timed on the partition's abstract: the frozen one before the
# ECO, the partition's ECO abstract after it
ECO_ABSTRACT = $(ECO_OUT)/partition/abstract
ECO_FROZEN_BLOCK_LIBS_top = $(ECO_FROZEN_ABSTRACT)/trn_partition_ss.lib
ECO_BLOCK_LIBS_top = $(ECO_ABSTRACT)/trn_partition_ss.lib
ECO_BLOCK_LEFS_top = $(ECO_ABSTRACT)/trn_partition.lef
ECO_BLOCK_VIEWS_top = $(ECO_ABSTRACT)/trn_partition.lef

# updated kit, built anew at every run and rewritten only where it changes
ECO_KIT_FILES = $(addprefix $(ECO_KIT)/,dont_use.txt dont_use.tcl setRC.tcl rcx_eco.rules)
eco-kit: $(ECO_KIT)/kit.txt
$(ECO_KIT)/kit.txt: eco/kit.py FORCE
	@mkdir -p $(dir $@)
	@python3 eco/kit.py --pdk $(PDK_ROOT)/asap7 --platform $(ECO_PLATFORM) --out $(ECO_KIT)
$(ECO_KIT_FILES): $(ECO_KIT)/kit.txt
FORCE:

# banned instances of the frozen netlists
eco-counts: $(foreach level,$(ECO_LEVELS),$(ECO_OUT)/counts/$(level).tsv)
define count_rule
$(ECO_OUT)/counts/$(1).tsv: $(ECO_FROZEN_NETLIST_$(1)) $(ECO_KIT)/dont_use.txt eco/banned.py
	@mkdir -p $$(dir $$@)
	@python3 eco/banned.py --dont-use $(ECO_KIT)/dont_use.txt --level $(ECO_DESIGN_$(1)) --table $$@ \
		$(ECO_FROZEN_NETLIST_$(1)) > $(ECO_OUT)/counts/$(1).log || { cat $(ECO_OUT)/counts/$(1).log; rm -f $$@; exit 1; }
	@cat $(ECO_OUT)/counts/$(1).log
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call count_rule,$(level))))

# the frozen databases timed with the updated rules before any edit, setup
# at SS and hold at FF, each level alone and then flat
ECO_CORNERS := SS FF
define frozen_timing_rule
$(ECO_OUT)/frozen_timing/$(1)/session_%.log: $(ECO_FROZEN_ODB_$(1)) $(ECO_KIT)/rcx_eco.rules eco/time.tcl
	@mkdir -p $$(dir $$@)
	@env FLOW_DIR=flow CORNER=$$* ECO_DB=$(ECO_FROZEN_ODB_$(1)) ECO_SDC=$(ECO_SDC_$(1)) \
		ECO_RULES=$(ECO_KIT)/rcx_eco.rules ECO_SPEF_OUT=$(ECO_OUT)/frozen_timing/$(1)/$(ECO_DESIGN_$(1))_$$*.spef \
		ECO_REPORTS=$(ECO_OUT)/frozen_timing/$(1) ECO_LABEL=$(ECO_DESIGN_$(1))-frozen \
		BLOCK_LIBS="$(ECO_FROZEN_BLOCK_LIBS_$(1))" $(call eco_layout,eco/time.tcl,$$@.tmp) \
		|| { grep -E '^(Error|\[ERROR)' $$@.tmp | tail -5; exit 1; }
	@mv $$@.tmp $$@
	@grep '^eco-timing' $$@
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call frozen_timing_rule,$(level))))

ECO_FROZEN_SESSIONS = $(foreach level,$(ECO_LEVELS),$(foreach corner,$(ECO_CORNERS),$(ECO_OUT)/frozen_timing/$(level)/session_$(corner).log))
eco-frozen-timing: $(ECO_FROZEN_SESSIONS)
	@$(MAKE) --no-print-directory -f scripts/checks.mk flat-timing-func-setup flat-timing-func-hold \
		CHECKS_OUT=$(ECO_OUT)/frozen_timing \
		FLAT_NETLIST_partition=$(ECO_FROZEN_NETLIST_partition) FLAT_NETLIST_top=$(ECO_FROZEN_NETLIST_top) \
		FLAT_SPEF_partition=$(ECO_OUT)/frozen_timing/partition/trn_partition_SS.spef \
		FLAT_SPEF_top=$(ECO_OUT)/frozen_timing/top/trn_top_SS.spef

# the ECO of one level, its database, DEF, netlist and SPEF, then its GDS
ECO_GDS_LEFS = $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ECO_PLATFORM)/lef/fakeram_256x64.lef $(ECO_PLATFORM)/lef/fakeram7_256x32.lef
ECO_GDS_CELLS = $(foreach vt,R L SL,$(ECO_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ECO_GDS_BLOCKS_top = $(ECO_OUT)/partition/final.gds

define eco_rule
$(ECO_OUT)/$(1)/final.odb: $(ECO_FROZEN_ODB_$(1)) $(ECO_KIT_FILES) eco/eco.tcl $(ECO_SDC_$(1)) $(ECO_BLOCK_VIEWS_$(1))
	@mkdir -p $(ECO_OUT)/$(1)/logs
	@echo "ECO of $(ECO_DESIGN_$(1))"
	@env FLOW_DIR=flow ECO_LEVEL=$(1) ECO_DB=$(ECO_FROZEN_ODB_$(1)) SDC_FILE=$(ECO_SDC_$(1)) \
		ECO_KIT=$(ECO_KIT) ECO_OUT=$(ECO_OUT)/$(1) BLOCK_LIBS="$(ECO_BLOCK_LIBS_$(1))" $(ECO_ENV_$(1)) \
		$(call eco_layout,eco/eco.tcl,$(ECO_OUT)/$(1)/logs/eco.log) \
		|| { grep -E '^(Error|\[ERROR)' $(ECO_OUT)/$(1)/logs/eco.log | tail -5; rm -f $$@; exit 1; }
	@grep -e '^eco ' -e '^antenna' $(ECO_OUT)/$(1)/logs/eco.log
	@test -f $$@
$(addprefix $(ECO_OUT)/$(1)/final,.def .v .spef): $(ECO_OUT)/$(1)/final.odb

$(ECO_OUT)/$(1)/final.gds: $(ECO_OUT)/$(1)/final.odb flow/common/stream_gds.py $(ECO_GDS_BLOCKS_$(1))
	@python3 flow/common/stream_gds.py --def $(ECO_OUT)/$(1)/final.def --top $(ECO_DESIGN_$(1)) \
		--technology $(ECO_PLATFORM)/KLayout/asap7.lyt $$(addprefix --lef ,$(ECO_GDS_LEFS) $(ECO_BLOCK_LEFS_$(1))) \
		$$(addprefix --gds ,$(ECO_GDS_CELLS) $(ECO_GDS_BLOCKS_$(1))) --empty 'fakeram.*' --out $$@ \
		> $(ECO_OUT)/$(1)/logs/gds.log 2>&1 || { tail -5 $(ECO_OUT)/$(1)/logs/gds.log; rm -f $$@; exit 1; }
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rule,$(level))))

eco-partition: $(ECO_OUT)/partition/final.gds
eco-top: $(ECO_OUT)/top/final.gds

# the partition's ECO abstract, each corner in a session of its own, for
# the top's ECO and sign-off
ECO_ABSTRACT_CORNERS := SS TT FF
eco-abstract: $(ECO_ABSTRACT)/trn_partition.lef $(ECO_ABSTRACT)/trn_partition.gds
$(ECO_ABSTRACT)/trn_partition.lef: $(ECO_OUT)/partition/final.odb flow/partition/abstract.tcl
	@mkdir -p $(dir $@)
	@for corner in $(ECO_ABSTRACT_CORNERS); do \
		FLOW_DIR=flow BUILD_DIR=$(ECO_OUT)/partition STAGE_IN=final SDC_FILE=$(ECO_SDC_partition) CORNER=$$corner \
		$(call eco_layout,flow/partition/abstract.tcl,$(ECO_OUT)/partition/logs/abstract_$$corner.log) \
		|| { grep -E '^(Error|\[ERROR)' $(ECO_OUT)/partition/logs/abstract_$$corner.log | tail -5; rm -f $@; exit 1; }; \
	done
$(patsubst %,$(ECO_ABSTRACT)/trn_partition_%.lib,ss tt ff): $(ECO_ABSTRACT)/trn_partition.lef
$(ECO_ABSTRACT)/trn_partition.gds: $(ECO_OUT)/partition/final.gds
	@mkdir -p $(dir $@)
	@cp $< $@

# the top's ECO abstract for the hand-off, each corner in a session of its
# own, on the partition's ECO abstract
ECO_TOP_ABSTRACT = $(ECO_OUT)/top/abstract
eco-abstract-top: $(ECO_TOP_ABSTRACT)/trn_top.lef
$(ECO_TOP_ABSTRACT)/trn_top.lef: $(ECO_OUT)/top/final.odb flow/top/abstract.tcl $(ECO_BLOCK_VIEWS_top)
	@mkdir -p $(dir $@)
	@for corner in $(ECO_ABSTRACT_CORNERS); do \
		FLOW_DIR=flow BUILD_DIR=$(ECO_OUT)/top STAGE_IN=final SDC_FILE=$(ECO_SDC_top) CORNER=$$corner \
		BLOCK_LEFS="$(ECO_BLOCK_LEFS_top)" BLOCK_LIBS="$(ECO_BLOCK_LIBS_top)" \
		$(call eco_layout,flow/top/abstract.tcl,$(ECO_OUT)/top/logs/abstract_$$corner.log) \
		|| { grep -E '^(Error|\[ERROR)' $(ECO_OUT)/top/logs/abstract_$$corner.log | tail -5; rm -f $@; exit 1; }; \
	done
$(patsubst %,$(ECO_TOP_ABSTRACT)/trn_top_%.lib,ss tt ff): $(ECO_TOP_ABSTRACT)/trn_top.lef
.PHONY: eco-abstract-top

# sign-off configurations, generated from each level's own, from the
# frozen netlist and from the instances that the ECO moved
eco-signoff-config: $(ECO_KIT)/dont_use.txt $(ECO_OUT)/partition/final.def $(ECO_OUT)/top/final.def
	@$(foreach level,$(ECO_LEVELS),python3 eco/signoff_config.py --level $(level) --base signoff/trn_$(level).toml \
		--frozen-netlist $(ECO_FROZEN_NETLIST_$(level)) --dont-use $(ECO_KIT)/dont_use.txt \
		--frozen-def $(ECO_FROZEN_DEF_$(level)) --eco-def $(ECO_OUT)/$(level)/final.def \
		--out signoff/trn_$(level)-eco.toml &&) true

# own checks on the ECO layouts; a failing check does not stop the rest
ECO_MAKEFILES ?= -f Makefile
ECO_CHECKS = $(ECO_OUT)/checks
ECO_CHECK_TARGETS := eco-banned eco-changes eco-flat-timing eco-scan-shift eco-equivalence eco-vt-share eco-ir-spread
eco-checks:
	@status=0; \
	for check in $(ECO_CHECK_TARGETS); do \
		$(MAKE) --no-print-directory $(ECO_MAKEFILES) $$check || status=1; \
	done; \
	exit $$status

eco-banned:
	@status=0; \
	for level in $(ECO_LEVELS); do \
		python3 eco/banned.py --none --dont-use $(ECO_KIT)/dont_use.txt --level trn_$$level $(ECO_OUT)/$$level/final.v \
			|| status=1; \
	done; \
	exit $$status

eco-changes:
	@mkdir -p $(ECO_CHECKS)
	@status=0; \
	python3 eco/changes.py --frozen $(ECO_FROZEN_DEF_partition) --eco $(ECO_OUT)/partition/final.def \
		--dont-use $(ECO_KIT)/dont_use.txt --level trn_partition --table $(ECO_CHECKS)/changes_partition.tsv || status=1; \
	python3 eco/changes.py --frozen $(ECO_FROZEN_DEF_top) --eco $(ECO_OUT)/top/final.def \
		--dont-use $(ECO_KIT)/dont_use.txt --level trn_top --table $(ECO_CHECKS)/changes_top.tsv || status=1; \
	exit $$status

ECO_NETLISTS = FLAT_NETLIST_partition=$(ECO_OUT)/partition/final.v FLAT_NETLIST_top=$(ECO_OUT)/top/final.v \
	FLAT_SPEF_partition=$(ECO_OUT)/partition/final.spef FLAT_SPEF_top=$(ECO_OUT)/top/final.spef
eco-flat-timing:
	@$(MAKE) --no-print-directory -f scripts/checks.mk flat-timing CHECKS_OUT=$(ECO_CHECKS) $(ECO_NETLISTS)

eco-scan-shift:
	@$(MAKE) --no-print-directory -f scripts/checks.mk scan-shift CHECKS_OUT=$(ECO_CHECKS) \
		SCAN_DEF_partition=$(ECO_OUT)/partition/final.def SCAN_DEF_top=$(ECO_OUT)/top/final.def \
		SCAN_BLOCK_LEFS_top=$(ECO_ABSTRACT)/trn_partition.lef

eco-vt-share:
	@$(MAKE) --no-print-directory -f scripts/checks.mk vt-share \
		VT_NETLIST_partition=$(ECO_OUT)/partition/final.v VT_NETLIST_top=$(ECO_OUT)/top/final.v

# the top's static drop, with the power of the ECO levels' sign-off runs
eco-ir-spread:
	@$(MAKE) --no-print-directory -f scripts/checks.mk ir-spread CHECKS_OUT=$(ECO_CHECKS) \
		IR_TOP_DEF=$(ECO_OUT)/top/final.def IR_TOP_RUN=$(BUILD)/signoff/trn_top-eco \
		IR_BLOCK_RUN=$(BUILD)/signoff/trn_partition-eco IR_BLOCK_DEF=$(ECO_OUT)/partition/final.def \
		IR_BLOCK_LEF=$(ECO_ABSTRACT)/trn_partition.lef

# the ECO netlists against the RTL, with the frozen synthesis as hints
define equivalence_rule
eco-equivalence-$(1):
	@echo "equivalence of the ECO of $(ECO_DESIGN_$(1))"
	@$$(call eco_equivalence,$(ECO_DESIGN_$(1)),$(ECO_OUT)/$(1)/final.v,$(ECO_FROZEN_STAGES_$(1)),$(ECO_CHECKS)/equivalence_$(1),$$(EQUIV_OPTIONS_$(1)),$$(EQUIV_SOURCES_$(1)))
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call equivalence_rule,$(level))))
.PHONY: eco-equivalence-partition eco-equivalence-top
eco-equivalence:
	@status=0; \
	for level in $(ECO_LEVELS); do \
		$(MAKE) --no-print-directory $(ECO_MAKEFILES) eco-equivalence-$$level || status=1; \
	done; \
	exit $$status

# each own check on a bad input must fail with a verdict, never an error;
# the project's reused checks have their bad cases in scripts/checks.mk
ECO_CASES := eco/tests
ECO_CASES_OUT = $(ECO_OUT)/cases
eco_expect_fail = { $(1) > $(ECO_CASES_OUT)/$(2).log 2>&1; status=$$?; cat $(ECO_CASES_OUT)/$(2).log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL ' $(ECO_CASES_OUT)/$(2).log; then echo "PASS $(2): the check fails the case"; \
	else echo "FAIL $(2): the check gave exit $$status on the case"; exit 1; fi; }

eco-checks-cases:
	@mkdir -p $(ECO_CASES_OUT)
	@python3 eco/banned.py --none --dont-use $(ECO_CASES)/dont_use.txt --level case_top $(ECO_CASES)/banned_none.v
	@$(call eco_expect_fail,python3 eco/banned.py --none --dont-use $(ECO_CASES)/dont_use.txt --level case_top $(ECO_CASES)/banned_left.v,banned-bad-case)
	@python3 eco/changes.py --frozen $(ECO_CASES)/frozen.def --eco $(ECO_CASES)/eco_good.def \
		--dont-use $(ECO_CASES)/dont_use.txt --level case_top
	@$(call eco_expect_fail,python3 eco/changes.py --frozen $(ECO_CASES)/frozen.def --eco $(ECO_CASES)/eco_over_budget.def --dont-use $(ECO_CASES)/dont_use.txt --level case_top,changes-bad-case-budget)
	@$(call eco_expect_fail,python3 eco/changes.py --frozen $(ECO_CASES)/frozen.def --eco $(ECO_CASES)/eco_macro_moved.def --dont-use $(ECO_CASES)/dont_use.txt --level case_top,changes-bad-case-macro)

# the partition's ECO netlist with the sum of one split adder made of the
# wrong polarity must fail equivalence; it takes as long as the proof itself
eco-equivalence-bad-case: $(ECO_OUT)/partition/final.v
	@mkdir -p $(ECO_CASES_OUT)
	@python3 eco/tests/wrong_sum.py $(ECO_OUT)/partition/final.v $(ECO_CASES_OUT)/wrong_sum.v
	@$(call eco_equivalence,trn_partition,$(ECO_CASES_OUT)/wrong_sum.v,$(ECO_FROZEN_STAGES_partition),$(ECO_CASES_OUT)/equivalence_wrong_sum,$(EQUIV_OPTIONS_partition),$(EQUIV_SOURCES_partition)) \
		> $(ECO_CASES_OUT)/equivalence_wrong_sum.log 2>&1; status=$$?; cat $(ECO_CASES_OUT)/equivalence_wrong_sum.log; \
	if [ $$status -ne 0 ] && ! grep -qi ': equivalent$$' $(ECO_CASES_OUT)/equivalence_wrong_sum.log; then \
		echo "PASS equivalence-bad-case: the check fails the case"; \
	else echo "FAIL equivalence-bad-case: the check gave exit $$status on the case"; exit 1; fi
.PHONY: eco-equivalence-bad-case

# sign-off of both ECO levels, the partition first, whose run the top's
# levels check reads; a failing level does not stop the next
eco-signoff: eco-top eco-abstract
	@status=0; \
	signoff run signoff/trn_partition-eco.toml -j $(SIGNOFF_JOBS_partition) || status=1; \
	signoff run signoff/trn_top-eco.toml -j $(SIGNOFF_JOBS_top) || status=1; \
	exit $$status
.PHONY: eco-signoff
