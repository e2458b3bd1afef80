SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 8
HASH := $(BUILD)/.hash

include tools/tools.mk
.DEFAULT_GOAL := flow-ci

RTL_COMMON := rtl/common/trn_pkg.sv $(filter-out rtl/common/trn_pkg.sv,$(wildcard rtl/common/*.sv))
RTL_partition := $(RTL_COMMON) $(sort $(wildcard rtl/partition/*.sv))
RTL_top := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv))

DESIGN_partition := trn_partition
DESIGN_top := trn_top
SDC_partition := constraints/trn_partition.func.sdc
SDC_top := constraints/trn_top.func.sdc
SDC_INPUTS_partition := $(SDC_partition) constraints/trn_partition.sdc
SDC_INPUTS_top := $(SDC_top) constraints/trn_top.sdc

ABSTRACT := $(BUILD)/partition/abstract
BLOCK_LEFS_top := $(ABSTRACT)/trn_partition.lef
BLOCK_LIBS_top := $(ABSTRACT)/trn_partition_ss.lib
# stages after the clock tree time the block at the slow and fast corners
BLOCK_VIEWS_top := $(BLOCK_LEFS_top) $(patsubst %,$(ABSTRACT)/trn_partition_%.lib,ss tt ff)

FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))
# the top places its partitions before its pins, which follow theirs
STAGES_partition := floorplan pins macros taps pdn scan_swap global_place scan_stitch detail_place \
	cts global_route detail_route final
STAGES_top := floorplan macros pins taps pdn scan_swap global_place scan_stitch detail_place \
	cts global_route detail_route final

.PHONY: synth-partition place-partition route-partition abstract-partition gds-partition
.PHONY: synth-top place-top route-top abstract-top gds-top
.PHONY: flow-ci handoff pictures signoff clean-partition clean-top FORCE
.PHONY: equivalence-partition equivalence-top equivalence-ci

synth-partition: $(BUILD)/partition/synth.v
place-partition: $(BUILD)/partition/detail_place.odb
route-partition: $(BUILD)/partition/final.odb
abstract-partition: $(ABSTRACT)/trn_partition.lef
gds-partition: $(BUILD)/partition/final.gds $(ABSTRACT)/trn_partition.gds
synth-top: $(BUILD)/top/synth.v
place-top: $(BUILD)/top/detail_place.odb
route-top: $(BUILD)/top/final.odb
abstract-top: $(BUILD)/top/abstract/trn_top.lef
gds-top: $(BUILD)/top/final.gds
flow-ci: route-partition abstract-partition route-top

# A stage reruns only when the content of an input changes: each input has a
# stamp holding its sha256, rewritten only when the sum differs, and stages
# depend on the stamps.  A command line is kept in a stamp of its own.
$(HASH)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sum=$$(sha256sum $< | cut -d' ' -f1); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi

stamps = $(patsubst %,$(HASH)/%.sha,$(1))

# $(1) stamp name, $(2) command text, written only when the text differs
equal = $(and $(findstring x$(1)x,x$(2)x),$(findstring x$(2)x,x$(1)x))
command_stamp = $(shell mkdir -p $(HASH))$(if $(call equal,$(file < $(HASH)/$(1).cmd),$(strip $(2))),,$(file > $(HASH)/$(1).cmd,$(strip $(2))))

# synthesis
define synth_rule
$(call command_stamp,$(1)-synth,$(call synthesize,$(DESIGN_$(1)),$(BUILD)/$(1),$(SDC_$(1)),$(BLOCK_LIBS_$(1)),$(RTL_$(1))))
$(BUILD)/$(1)/synth.v: $(call stamps,tools/synth.tcl $(RTL_$(1)) $(SDC_INPUTS_$(1)) $(BLOCK_LIBS_$(1))) $(HASH)/$(1)-synth.cmd
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "synthesis of $(DESIGN_$(1))"
	@$(call synthesize,$(DESIGN_$(1)),$(BUILD)/$(1),$(SDC_$(1)),$(BLOCK_LIBS_$(1)),$(RTL_$(1))) \
		|| { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }
endef
$(eval $(call synth_rule,partition))
$(eval $(call synth_rule,top))

# the top's layout keeps room on its phy outputs for the earlier clock
# reference of flat timing across the hierarchy
FLOW_ENV_top := FLOW_PHY_OUTPUT_MARGIN=25

# the partition's layout sizes its phy outputs for the top's clock offset
FLOW_ENV_partition := FLOW_PHY_OUTPUT_MARGIN=90

# layout stages: $(1) level, $(2) stage, $(3) the previous stage's result
define stage_rule
$(call command_stamp,$(1)-$(2),$(FLOW_ENV_$(1)) $(call layout,flow/$(1)/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log))
$(BUILD)/$(1)/$(2).odb: $(call stamps,flow/$(1)/$(2).tcl $(FLOW_COMMON) $(SDC_INPUTS_$(1)) $(BUILD)/$(1)/$(3) $(BLOCK_VIEWS_$(1))) $(HASH)/$(1)-$(2).cmd
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(2) of $(DESIGN_$(1))"
	@FLOW_DIR=flow BUILD_DIR=$(BUILD)/$(1) STAGE_IN=$(basename $(3)) SDC_FILE=$(SDC_$(1)) $(FLOW_ENV_$(1)) \
		BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))" \
		$(call layout,flow/$(1)/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log) \
		|| { grep -E '^(Error|\[ERROR)' $(BUILD)/$(1)/logs/$(2).log | tail -5; rm -f $$@; exit 1; }
	@test -f $$@
endef
inputs = synth.v $(patsubst %,%.odb,$(filter-out $(lastword $(1)),$(1)))
$(foreach level,partition top,$(foreach n,$(shell seq $(words $(STAGES_$(level)))),\
	$(eval $(call stage_rule,$(level),$(word $(n),$(STAGES_$(level))),$(word $(n),$(call inputs,$(STAGES_$(level))))))))

# the final stage writes the DEF, netlist and parasitics beside its database
$(addprefix $(BUILD)/partition/final,.def .v .spef): $(BUILD)/partition/final.odb
$(addprefix $(BUILD)/top/final,.def .v .spef): $(BUILD)/top/final.odb

# each level's abstract: LEF, and Liberty of each corner in a session of
# its own; the partition's serves the top
ABSTRACT_CORNERS := SS TT FF
ABSTRACT_DIR_partition := $(ABSTRACT)
ABSTRACT_DIR_top := $(BUILD)/top/abstract
define abstract_rule
$(call command_stamp,$(1)-abstract,$(ABSTRACT_CORNERS) $(call layout,flow/$(1)/abstract.tcl,$(BUILD)/$(1)/logs/abstract_CORNER.log))
$(ABSTRACT_DIR_$(1))/$(DESIGN_$(1)).lef: $(call stamps,flow/$(1)/abstract.tcl $(FLOW_COMMON) $(SDC_INPUTS_$(1)) $(BUILD)/$(1)/final.odb $(BLOCK_VIEWS_$(1))) $(HASH)/$(1)-abstract.cmd
	@mkdir -p $(ABSTRACT_DIR_$(1)) $(BUILD)/$(1)/logs
	@echo "abstract of $(DESIGN_$(1))"
	@for corner in $(ABSTRACT_CORNERS); do \
		FLOW_DIR=flow BUILD_DIR=$(BUILD)/$(1) STAGE_IN=final SDC_FILE=$(SDC_$(1)) CORNER=$$$$corner \
		BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))" \
		$(call layout,flow/$(1)/abstract.tcl,$(BUILD)/$(1)/logs/abstract_$$$$corner.log) \
		|| { grep -E '^(Error|\[ERROR)' $(BUILD)/$(1)/logs/abstract_$$$$corner.log | tail -5; rm -f $$@; exit 1; }; \
	done
$(patsubst %,$(ABSTRACT_DIR_$(1))/$(DESIGN_$(1))_%.lib,ss tt ff): $(ABSTRACT_DIR_$(1))/$(DESIGN_$(1)).lef
endef
$(eval $(call abstract_rule,partition))
$(eval $(call abstract_rule,top))

# GDS: the routed DEF with the layouts of the kit's cells, and at the top
# the partition's own GDS; the SRAMs have none and stay empty
PLATFORM = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_256x32.lef
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_BLOCKS_top := $(BUILD)/partition/final.gds
define gds_rule
$(BUILD)/$(1)/final.gds: flow/common/stream_gds.py $(BUILD)/$(1)/final.odb $(BLOCK_LEFS_$(1)) $(GDS_BLOCKS_$(1))
	@echo "GDS of $(DESIGN_$(1))"
	@python3 flow/common/stream_gds.py --def $(BUILD)/$(1)/final.def --top $(DESIGN_$(1)) \
		--technology $(PLATFORM)/KLayout/asap7.lyt $$(addprefix --lef ,$(GDS_LEFS) $(BLOCK_LEFS_$(1))) \
		$$(addprefix --gds ,$(GDS_CELLS) $(GDS_BLOCKS_$(1))) --empty 'fakeram.*' --out $$@ \
		> $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -5 $(BUILD)/$(1)/logs/gds.log; rm -f $$@; exit 1; }
endef
$(eval $(call gds_rule,partition))
$(eval $(call gds_rule,top))
$(ABSTRACT)/trn_partition.gds: $(BUILD)/partition/final.gds
	@mkdir -p $(dir $@)
	@cp $< $@


# pictures of the routed levels for the documents
pictures: doc/trn_partition.png doc/trn_top.png
doc/trn_%.png: $(BUILD)/%/final.odb flow/common/picture.tcl
	@QT_QPA_PLATFORM=offscreen FLOW_DIR=flow DEF_FILE=$(BUILD)/$*/final.def BLOCK_LEFS="$(BLOCK_LEFS_$*)" \
		IMAGE_WIDTH=$(if $(filter top,$*),1400,900) IMAGE_FILE=$@ \
		openroad -no_init -exit flow/common/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
		|| { tail -5 $(BUILD)/$*/logs/picture.log; exit 1; }

# the last netlist of each level against its RTL, partitions as boxes at the top
EQUIV_OPTIONS_partition := --clock core_clk
EQUIV_OPTIONS_top := --clock core_clk --clock cfg_clk --blackbox trn_partition
EQUIV_SOURCES_partition := $(RTL_partition)
EQUIV_SOURCES_top := $(RTL_top) $(filter-out $(RTL_COMMON),$(RTL_partition))
equivalence-partition equivalence-top: equivalence-%: $(BUILD)/%/final.odb
	@echo "equivalence of $(DESIGN_$*)"
	@$(call equivalence,$(DESIGN_$*),$(BUILD)/$*/final.v,$(BUILD)/$*/stages,$(BUILD)/$*/equivalence,$(EQUIV_OPTIONS_$*),$(EQUIV_SOURCES_$*))
equivalence-ci: equivalence-partition equivalence-top

# sign-off: every level built to GDS, then the kit-update ECO of both levels
# on those databases, then the sign-off command whole on each level, each
# partition before its top, whose levels and power checks read the
# partition's report, then the project's own checks before and after the ECO
# and the hand-off views; a failing step does not stop the next one.
# From a clean checkout with an empty build folder every level is built from
# nothing; the stages keep content stamps, so a second make signoff in the
# same folder builds nothing again, and a level's whole run that finished is
# kept while the key of its inputs (scripts/run_key.sh: the commit, the
# changes to the working tree, the built files that the run reads) is the
# same. So a make signoff that the end of a session stopped goes on from the
# first level without a finished run.
# The whole runs go one at a time with more cores: two partition runs side by
# side took 169 minutes at 38 GB, one alone on 4 cores 77 minutes at 26 GB;
# the top alone on 5 cores took 190 minutes at 30 GB, and its constraint
# audit timed out beside another run. The ECO levels go first, because the
# updated kit's hand-off rests on them and the top's ECO level has the
# shortest record of whole runs.
SIGNOFF_JOBS_partition ?= 4
SIGNOFF_JOBS_top ?= 5
SIGNOFF_LOGS = $(BUILD)/signoff/logs
SIGNOFF_KEY_trn_partition = $(BUILD)/partition
SIGNOFF_KEY_trn_partition-eco = $(BUILD)/partition $(ECO_OUT)/partition $(ECO_ABSTRACT) $(ECO_KIT)
SIGNOFF_KEY_trn_top = $(BUILD)/top $(ABSTRACT) $(BUILD)/signoff/trn_partition/report.json
SIGNOFF_KEY_trn_top-eco = $(BUILD)/top $(ECO_OUT)/top $(ECO_ABSTRACT) $(ECO_KIT) \
	$(BUILD)/signoff/trn_partition-eco/report.json
signoff_level = { key=$$(scripts/run_key.sh $(SIGNOFF_KEY_$(1))) || key=none; \
	if [ "$$key" != none ] && [ -f $(SIGNOFF_LOGS)/$(1).status ] \
		&& [ "$$(cat $(SIGNOFF_LOGS)/$(1).key 2>/dev/null)" = "$$key" ]; then \
		echo "$(1): the finished whole run of the same inputs is kept ($$key)"; \
	else \
		rm -f $(SIGNOFF_LOGS)/$(1).status; echo "$$key" > $(SIGNOFF_LOGS)/$(1).key; \
		echo "$(1): whole run on $(2) cores, key $$key, started $$(date -u +%FT%TZ)"; \
		signoff run signoff/$(1).toml -j $(2) --record $(3) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
		echo $$? > $(SIGNOFF_LOGS)/$(1).status; \
		echo "$(1): ended $$(date -u +%FT%TZ)"; \
	fi; }
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory gds-partition gds-top abstract-partition || status=1; \
	$(MAKE) --no-print-directory eco-kit eco-counts eco-signoff-config eco-partition eco-abstract eco-top || status=1; \
	$(call signoff_level,trn_partition-eco,$(SIGNOFF_JOBS_partition),); \
	$(call signoff_level,trn_top-eco,$(SIGNOFF_JOBS_top),); \
	$(call signoff_level,trn_partition,$(SIGNOFF_JOBS_partition),-D layout=$(BUILD)/partition/final.def); \
	$(call signoff_level,trn_top,$(SIGNOFF_JOBS_top),-D layout=$(BUILD)/top/final.def -D abstract=$(ABSTRACT)); \
	for level in trn_partition-eco trn_top-eco trn_partition trn_top; do \
		tail -1 $(SIGNOFF_LOGS)/$$level.log; \
		[ "$$(cat $(SIGNOFF_LOGS)/$$level.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	$(MAKE) --no-print-directory -f scripts/checks.mk checks \
		VT_NETLIST_partition=$(BUILD)/partition/final.v VT_NETLIST_top=$(BUILD)/top/final.v \
		SCAN_DEF_partition=$(BUILD)/partition/final.def SCAN_DEF_top=$(BUILD)/top/final.def \
		FLAT_NETLIST_partition=$(BUILD)/partition/final.v FLAT_NETLIST_top=$(BUILD)/top/final.v \
		FLAT_SPEF_partition=$(BUILD)/partition/final.spef FLAT_SPEF_top=$(BUILD)/top/final.spef || status=1; \
	$(MAKE) --no-print-directory eco-frozen-timing eco-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

clean-partition:
	rm -rf $(BUILD)/partition $(HASH)/$(BUILD)/partition $(HASH)/partition-*
clean-top:
	rm -rf $(BUILD)/top $(HASH)/$(BUILD)/top $(HASH)/top-*

# the kit-update ECO on the routed databases of both levels
include eco/eco.mk

# hand-off views before and after the ECO
include flow/handoff/handoff.mk

# continuous integration, whose steps call the targets above
CI_EQUIV_TARGET := equivalence-ci
-include ci.mk
