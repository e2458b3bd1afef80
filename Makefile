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

FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))
# the top places its partitions before its pins, which follow theirs
STAGES_partition := floorplan pins macros taps pdn scan_swap global_place scan_stitch detail_place
STAGES_top := floorplan macros pins taps pdn scan_swap global_place scan_stitch detail_place

.PHONY: synth-partition place-partition abstract-partition synth-top place-top flow-ci clean-partition clean-top FORCE
.PHONY: equivalence-partition equivalence-top equivalence-ci

synth-partition: $(BUILD)/partition/synth.v
place-partition: $(BUILD)/partition/detail_place.odb
abstract-partition: $(ABSTRACT)/trn_partition.lef
synth-top: $(BUILD)/top/synth.v
place-top: $(BUILD)/top/detail_place.odb
flow-ci: place-partition abstract-partition place-top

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

# layout stages: $(1) level, $(2) stage, $(3) the previous stage's result
define stage_rule
$(call command_stamp,$(1)-$(2),$(call layout,flow/$(1)/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log))
$(BUILD)/$(1)/$(2).odb: $(call stamps,flow/$(1)/$(2).tcl $(FLOW_COMMON) $(SDC_INPUTS_$(1)) $(BUILD)/$(1)/$(3) $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1))) $(HASH)/$(1)-$(2).cmd
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(2) of $(DESIGN_$(1))"
	@FLOW_DIR=flow BUILD_DIR=$(BUILD)/$(1) STAGE_IN=$(basename $(3)) SDC_FILE=$(SDC_$(1)) \
		BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))" \
		$(call layout,flow/$(1)/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log) \
		|| { grep -E '^(Error|\[ERROR)' $(BUILD)/$(1)/logs/$(2).log | tail -5; rm -f $$@; exit 1; }
	@test -f $$@
endef
inputs = synth.v $(patsubst %,%.odb,$(filter-out $(lastword $(1)),$(1)))
$(foreach level,partition top,$(foreach n,$(shell seq $(words $(STAGES_$(level)))),\
	$(eval $(call stage_rule,$(level),$(word $(n),$(STAGES_$(level))),$(word $(n),$(call inputs,$(STAGES_$(level))))))))

# the partition's abstract for the top: LEF and Liberty of each corner
ABSTRACT_CORNERS := SS TT FF
$(call command_stamp,partition-abstract,$(ABSTRACT_CORNERS) $(call layout,flow/partition/abstract.tcl,$(BUILD)/partition/logs/abstract_CORNER.log))
$(ABSTRACT)/trn_partition.lef: $(call stamps,flow/partition/abstract.tcl $(FLOW_COMMON) $(SDC_INPUTS_partition) $(BUILD)/partition/detail_place.odb) $(HASH)/partition-abstract.cmd
	@mkdir -p $(ABSTRACT) $(BUILD)/partition/logs
	@echo "abstract of trn_partition"
	@for corner in $(ABSTRACT_CORNERS); do \
		FLOW_DIR=flow BUILD_DIR=$(BUILD)/partition STAGE_IN=detail_place SDC_FILE=$(SDC_partition) CORNER=$$corner \
		$(call layout,flow/partition/abstract.tcl,$(BUILD)/partition/logs/abstract_$$corner.log) \
		|| { grep -E '^(Error|\[ERROR)' $(BUILD)/partition/logs/abstract_$$corner.log | tail -5; rm -f $@; exit 1; }; \
	done
$(patsubst %,$(ABSTRACT)/trn_partition_%.lib,ss tt ff): $(ABSTRACT)/trn_partition.lef

# the last netlist of each level against its RTL, partitions as boxes at the top
EQUIV_OPTIONS_partition := --clock core_clk
EQUIV_OPTIONS_top := --clock core_clk --clock cfg_clk --blackbox trn_partition
EQUIV_SOURCES_partition := $(RTL_partition)
EQUIV_SOURCES_top := $(RTL_top) $(filter-out $(RTL_COMMON),$(RTL_partition))
equivalence-partition equivalence-top: equivalence-%: $(BUILD)/%/detail_place.odb
	@echo "equivalence of $(DESIGN_$*)"
	@$(call equivalence,$(DESIGN_$*),$(BUILD)/$*/detail_place.v,$(BUILD)/$*/stages,$(BUILD)/$*/equivalence,$(EQUIV_OPTIONS_$*),$(EQUIV_SOURCES_$*))
equivalence-ci: equivalence-partition equivalence-top

clean-partition:
	rm -rf $(BUILD)/partition $(HASH)/$(BUILD)/partition $(HASH)/partition-*
clean-top:
	rm -rf $(BUILD)/top $(HASH)/$(BUILD)/top $(HASH)/top-*

# continuous integration, whose steps call the targets above
CI_EQUIV_TARGET := equivalence-ci
-include ci.mk
