# short checks beside sign-off: four-state outputs after reset, SLVT share,
# scan shift, flat timing across the hierarchy and the top's static IR drop
# with the partitions' load spread over their supply straps

include tools/checks_tools.mk

CHECKS_OUT := build/checks
CHECKS_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECKS_CASES := tests/cases/checks

CHECKS_RTL_COMMON = rtl/common/trn_pkg.sv $(filter-out rtl/common/trn_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
CHECKS_MODELS = $(sort $(wildcard tb/models/*.sv))
CHECKS_SRAM_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv

.PHONY: checks xcheck xcheck-partition xcheck-top vt-share vt-share-partition vt-share-top \
	scan-shift scan-shift-partition scan-shift-top flat-timing ir-spread checks-cases

checks: xcheck vt-share scan-shift flat-timing ir-spread

# control outputs after reset
XCHECK_SOURCES_partition = $(CHECKS_RTL_COMMON) $(sort $(wildcard rtl/partition/*.sv)) $(CHECKS_MODELS)
XCHECK_SOURCES_top = $(XCHECK_SOURCES_partition) $(sort $(wildcard rtl/top/*.sv))

xcheck: xcheck-partition xcheck-top

xcheck-partition xcheck-top: xcheck-%:
	@python3 scripts/xcheck --level trn_$* --bench tb/xcheck/xcheck_$*_tb.sv --top xcheck_$*_tb \
		--simulator '$(CHECKS_RTL_SIMULATOR)' --out $(CHECKS_OUT)/xcheck_$* $(XCHECK_SOURCES_$*)

# SLVT share of a synthesized or final netlist
VT_NETLIST_partition ?= build/partition/synth.v
VT_NETLIST_top ?= build/top/synth.v

vt-share: vt-share-partition vt-share-top

vt-share-partition vt-share-top: vt-share-%:
	@python3 scripts/vt_share.py $(VT_NETLIST_$*)

# scan shift through every chain of a placed or final netlist; the netlist
# is written from the level's DEF unless SCAN_NETLIST_* names one
SCAN_DEF_partition ?= build/partition/detail_place.def
SCAN_DEF_top ?= build/top/detail_place.def
SCAN_NETLIST_partition ?= $(CHECKS_OUT)/scan_partition/netlist.v
SCAN_NETLIST_top ?= $(CHECKS_OUT)/scan_top/netlist.v
SCAN_BLOCK_LEFS_top ?= build/partition/abstract/trn_partition.lef
SCAN_CHAINS_partition := 16
SCAN_CHAINS_top := 72
SCAN_BLOCKS_top = $(SCAN_NETLIST_partition)

CHECKS_LIBERTY = $(foreach vt,R L SL,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
	$(wildcard $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib*))) \
	$(CHECKS_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(CHECKS_PLATFORM)/lib/NLDM/fakeram7_256x32.lib

scan_shift = python3 scripts/scan_shift $(addprefix --netlist ,$(1)) --chains $(2) \
	--liberty $(CHECKS_LIBERTY) --cells $(CHECKS_PLATFORM)/verilog/stdcell --models $(CHECKS_SRAM_MODELS) \
	--simulator '$(CHECKS_GATE_SIMULATOR)' --out $(3)

define scan_rules
$(CHECKS_OUT)/scan_$(1)/netlist.v: $(wildcard $(SCAN_DEF_$(1)))
	@mkdir -p $$(dir $$@)
	@test -f "$(SCAN_DEF_$(1))" || { echo "FAIL scan-shift trn_$(1): missing $(SCAN_DEF_$(1))"; exit 2; }
	@DEF=$(SCAN_DEF_$(1)) NETLIST=$$@ BLOCK_LEFS="$(SCAN_BLOCK_LEFS_$(1))" \
		openroad -exit -no_init -threads $(CHECKS_THREADS) scripts/def_to_verilog.tcl > $$(dir $$@)netlist.log 2>&1 \
		|| { tail -5 $$(dir $$@)netlist.log; rm -f $$@; echo "FAIL scan-shift trn_$(1): no netlist from $(SCAN_DEF_$(1))"; exit 2; }

scan-shift-$(1): $(SCAN_NETLIST_$(1)) $(SCAN_BLOCKS_$(1))
	@$$(call scan_shift,$(SCAN_NETLIST_$(1)) $(SCAN_BLOCKS_$(1)),$(SCAN_CHAINS_$(1)),$(CHECKS_OUT)/scan_$(1))
endef
$(foreach level,partition top,$(eval $(call scan_rules,$(level))))

scan-shift: scan-shift-partition scan-shift-top

# timing of the top with every partition copy flat inside it, setup at SS
# and hold at FF, one session at a time
FLAT_NETLIST_partition ?= build/partition/final.v
FLAT_NETLIST_top ?= build/top/final.v
FLAT_SPEF_partition ?= build/partition/final.spef
FLAT_SPEF_top ?= build/top/final.spef
FLAT_COPIES ?= u_part0 u_part1 u_part2 u_part3
FLAT_SKEW_PS := 30
FLAT_TIMEOUT := 1800
FLAT_CORNER_setup := SS
FLAT_CORNER_hold := FF

# arguments: report folder, mode, corner, SDC, top and block cells, their
# netlists, their SPEFs, the copies that get the block's SPEF
flat_timing = ( mkdir -p $(CHECKS_OUT)/$(1); \
	env FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(4) FLAT_TOP=$(5) FLAT_BLOCK=$(6) \
		FLAT_NETLIST_TOP=$(7) FLAT_NETLIST_BLOCK=$(8) FLAT_SPEF_TOP=$(9) FLAT_SPEF_BLOCK=$(10) \
		FLAT_COPIES="$(11)" FLAT_SKEW_PS=$(FLAT_SKEW_PS) FLAT_PENDING=signoff/pending FLAT_REPORTS=$(CHECKS_OUT)/$(1) \
		/usr/bin/time -v -o $(CHECKS_OUT)/$(1)/time.txt timeout $(FLAT_TIMEOUT) $(CHECKS_TIMER) scripts/flat_timing.tcl \
		> $(CHECKS_OUT)/$(1)/session.log 2>&1; \
	status=$$?; \
	grep -e '^flat-timing ' -e '^PASS ' -e '^OPEN ' -e '^FAIL ' $(CHECKS_OUT)/$(1)/session.log; \
	grep -e 'Elapsed (wall' -e 'Maximum resident' $(CHECKS_OUT)/$(1)/time.txt | sed 's/^[[:space:]]*/$(1): /'; \
	if [ $$status -eq 0 ] && [ $$(grep -c -e '^PASS ' -e '^OPEN ' $(CHECKS_OUT)/$(1)/session.log) -eq 3 ]; then :; \
	elif [ $$status -eq 1 ] && grep -q '^FAIL ' $(CHECKS_OUT)/$(1)/session.log; then exit 1; \
	else tail -5 $(CHECKS_OUT)/$(1)/session.log; echo "FAIL $(1): the timing session ended with exit $$status"; exit 2; fi )

define flat_rules
flat-timing-$(1)-$(2):
	@$$(call flat_timing,flat_$(1)_$(2),$(1),$(FLAT_CORNER_$(2)),constraints/trn_top.$(1).sdc,trn_top,trn_partition,$(FLAT_NETLIST_top),$(FLAT_NETLIST_partition),$(FLAT_SPEF_top),$(FLAT_SPEF_partition),$(FLAT_COPIES))
endef
$(foreach mode,func shift,$(foreach check,setup hold,$(eval $(call flat_rules,$(mode),$(check)))))

.PHONY: $(foreach mode,func shift,flat-timing-$(mode)-setup flat-timing-$(mode)-hold)

# a session holds the whole design, so a failing one does not stop the rest
flat-timing:
	@status=0; \
	for part in func-setup func-hold shift-setup shift-hold; do \
		$(MAKE) --no-print-directory -f scripts/checks.mk flat-timing-$$part; result=$$?; \
		if [ $$result -gt $$status ]; then status=$$result; fi; \
	done; \
	exit $$status

# static IR drop of the top with each partition's power put on its own M6
# supply straps, tile by tile as the partition's own power run places it;
# it reads the power of each level's sign-off run, and stands in for
# sign-off's ir check at the top (signoff/pending)
IR_TOP_DEF ?= build/top/final.def
IR_TOP_RUN ?= build/signoff/trn_top
IR_BLOCK_RUN ?= build/signoff/trn_partition
IR_BLOCK_DEF ?= build/partition/final.def
IR_BLOCK_LEF ?= build/partition/abstract/trn_partition.lef
IR_LEFS = $(foreach vt,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(CHECKS_PLATFORM)/lef/fakeram_256x64.lef $(CHECKS_PLATFORM)/lef/fakeram7_256x32.lef
# the supply of the typical corner, at which sign-off takes the power
IR_VOLTS := 0.7

# arguments: bump list, nets, report folder
ir_spread = python3 scripts/ir_spread.py --def $(IR_TOP_DEF) \
	--tech-lef $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef --lef $(IR_LEFS) --block-lef $(IR_BLOCK_LEF) \
	--top-power $(IR_TOP_RUN)/power/instances.tsv --block-power $(IR_BLOCK_RUN)/power/instances.tsv \
	--block-report $(IR_BLOCK_RUN)/report.json --block-def $(IR_BLOCK_DEF) \
	--limits signoff/trn_top.limits.toml --bumps $(1) --rc $(CHECKS_PLATFORM)/setRC.tcl --volts $(IR_VOLTS) \
	--nets $(2) --openroad "openroad -exit -no_init -threads $(CHECKS_THREADS)" --out $(3)

ir-spread:
	@$(call ir_spread,signoff/trn_top.bumps.toml,VDD VSS,$(CHECKS_OUT)/ir_spread)

# the checks on their own cases: each bad case must fail with a verdict,
# never with an error
expect_fail = { $(1) > $(CHECKS_OUT)/$(2).log 2>&1; status=$$?; cat $(CHECKS_OUT)/$(2).log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL ' $(CHECKS_OUT)/$(2).log; then echo "PASS $(2): the check fails the case"; \
	else echo "FAIL $(2): the check gave exit $$status on the case"; exit 1; fi; }

checks-cases:
	@mkdir -p $(CHECKS_OUT)
	@$(call expect_fail,python3 scripts/vt_share.py $(CHECKS_CASES)/vt_share_slvt_heavy.v,vt-share-bad-case)
	@$(call scan_shift,$(CHECKS_CASES)/scan_chain_good.v,2,$(CHECKS_OUT)/scan_case_good)
	@$(call expect_fail,$(call scan_shift,$(CHECKS_CASES)/scan_chain_swapped.v,2,$(CHECKS_OUT)/scan_case_swapped),scan-shift-bad-case)
	@$(call flat_timing,flat_case_good_setup,case,SS,$(CHECKS_CASES)/flat_case.sdc,case_top,case_block,$(CHECKS_CASES)/flat_top.v,$(CHECKS_CASES)/flat_block.v,$(CHECKS_CASES)/flat_top.spef,$(CHECKS_CASES)/flat_block.spef,u_part0 u_part1)
	@$(call flat_timing,flat_case_good_hold,case,FF,$(CHECKS_CASES)/flat_case.sdc,case_top,case_block,$(CHECKS_CASES)/flat_top.v,$(CHECKS_CASES)/flat_block.v,$(CHECKS_CASES)/flat_top.spef,$(CHECKS_CASES)/flat_block.spef,u_part0 u_part1)
	@$(call expect_fail,$(call flat_timing,flat_case_unannotated,case,SS,$(CHECKS_CASES)/flat_case.sdc,case_top,case_block,$(CHECKS_CASES)/flat_top.v,$(CHECKS_CASES)/flat_block.v,$(CHECKS_CASES)/flat_top.spef,$(CHECKS_CASES)/flat_block.spef,u_part0),flat-timing-bad-case-unannotated)
	@$(call expect_fail,$(call flat_timing,flat_case_tight,case,SS,$(CHECKS_CASES)/flat_case_tight.sdc,case_top,case_block,$(CHECKS_CASES)/flat_top.v,$(CHECKS_CASES)/flat_block.v,$(CHECKS_CASES)/flat_top.spef,$(CHECKS_CASES)/flat_block.spef,u_part0 u_part1),flat-timing-bad-case-tight-clock)
	@$(call expect_fail,$(call flat_timing,flat_case_skewed,case,SS,$(CHECKS_CASES)/flat_case.sdc,case_top,case_block,$(CHECKS_CASES)/flat_top.v,$(CHECKS_CASES)/flat_block.v,$(CHECKS_CASES)/flat_top_skewed.spef,$(CHECKS_CASES)/flat_block.spef,u_part0 u_part1),flat-timing-bad-case-skew)
	@$(call expect_fail,$(call ir_spread,$(CHECKS_CASES)/ir_bumps_corner.toml,VDD,$(CHECKS_OUT)/ir_case_corner),ir-spread-bad-case-corner-bumps)
	@python3 scripts/handoff_check.py --root $(CHECKS_CASES)/handoff --no-manifest --forbid /opt/ $(CHECKS_CASES)/handoff/good.sdc
	@$(call expect_fail,python3 scripts/handoff_check.py --root $(CHECKS_CASES)/handoff --no-manifest --forbid /opt/ $(CHECKS_CASES)/handoff/bad.sdc,handoff-bad-case)
