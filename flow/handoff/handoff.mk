# hand-off views of both levels, before the kit-update ECO (base) and after
# it (eco), included by the Makefile after the ECO's include.  Every view is
# written from the level's routed database or copied from the stage that
# wrote it; nothing is read from the installed kit's files but the
# extraction rules.
HANDOFF := $(BUILD)/handoff
HANDOFF_VARIANTS := base eco
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff

HANDOFF_SRC_base_partition = $(BUILD)/partition
HANDOFF_SRC_base_top = $(BUILD)/top
HANDOFF_SRC_eco_partition = $(ECO_OUT)/partition
HANDOFF_SRC_eco_top = $(ECO_OUT)/top
HANDOFF_ABS_base_partition = $(ABSTRACT)
HANDOFF_ABS_base_top = $(ABSTRACT_DIR_top)
HANDOFF_ABS_eco_partition = $(ECO_ABSTRACT)
HANDOFF_ABS_eco_top = $(ECO_TOP_ABSTRACT)
HANDOFF_BLOCK_LEFS_base_top = $(BLOCK_LEFS_top)
HANDOFF_BLOCK_LIBS_base_top = $(BLOCK_LIBS_top)
HANDOFF_BLOCK_LEFS_eco_top = $(ECO_BLOCK_LEFS_top)
HANDOFF_BLOCK_LIBS_eco_top = $(ECO_BLOCK_LIBS_top)
# the kit's RC, or the updated kit's with M2 to M5 capacitance raised
HANDOFF_RC_base = $(PLATFORM)/setRC.tcl
HANDOFF_RULES_base = $(PLATFORM)/rcx_patterns.rules
HANDOFF_RC_eco = $(ECO_KIT)/setRC.tcl
HANDOFF_RULES_eco = $(ECO_KIT)/rcx_eco.rules

# $(1) variant, $(2) level
define handoff_rule
HANDOFF_NAME_$(1)_$(2) = $(HANDOFF)/$(1)/$(DESIGN_$(2))/$(DESIGN_$(2))
HANDOFF_FILES_$(1)_$(2) = $$(addprefix $$(HANDOFF_NAME_$(1)_$(2)),.odb .def .gds .v .lef \
	$(HANDOFF_CORNERS:%=.%.lib) $(HANDOFF_CORNERS:%=.%.spef) $(HANDOFF_MODES:%=.%.sdc))

$$(addprefix $$(HANDOFF_NAME_$(1)_$(2)),.odb .def .gds .v): $$(HANDOFF_NAME_$(1)_$(2)).%: $$(HANDOFF_SRC_$(1)_$(2))/final.%
	@mkdir -p $$(dir $$@)
	cp $$< $$@
$$(HANDOFF_NAME_$(1)_$(2)).lef: $$(HANDOFF_ABS_$(1)_$(2))/$(DESIGN_$(2)).lef
	@mkdir -p $$(dir $$@)
	cp $$< $$@
$$(HANDOFF_NAME_$(1)_$(2)).%.lib: $$(HANDOFF_ABS_$(1)_$(2))/$(DESIGN_$(2)).lef
	@mkdir -p $$(dir $$@)
	cp $$(HANDOFF_ABS_$(1)_$(2))/$(DESIGN_$(2))_$$*.lib $$@
$$(HANDOFF_CORNERS:%=$$(HANDOFF_NAME_$(1)_$(2)).%.spef) &: $$(HANDOFF_SRC_$(1)_$(2))/final.odb flow/handoff/write_spef.tcl
	@mkdir -p $$(dir $$@) $(HANDOFF)/logs
	@echo "parasitics of $(DESIGN_$(2)), $(1)"
	@FLOW_DIR=flow BUILD_DIR=$$(HANDOFF_SRC_$(1)_$(2)) RC_FILE=$$(HANDOFF_RC_$(1)) RULES_FILE=$$(HANDOFF_RULES_$(1)) \
		SPEF_OUTS="$$(HANDOFF_CORNERS:%=$$(HANDOFF_NAME_$(1)_$(2)).%.spef)" \
		$$(call layout,flow/handoff/write_spef.tcl,$(HANDOFF)/logs/spef_$(1)_$(2).log) \
		|| { grep -E '^(Error|\[ERROR)' $(HANDOFF)/logs/spef_$(1)_$(2).log | tail -5; exit 1; }
$$(HANDOFF_MODES:%=$$(HANDOFF_NAME_$(1)_$(2)).%.sdc): $$(HANDOFF_NAME_$(1)_$(2)).%.sdc: $$(HANDOFF_SRC_$(1)_$(2))/final.odb \
		$(SDC_INPUTS_$(2)) constraints/$(DESIGN_$(2)).shift.sdc flow/common/write_sdc.tcl
	@mkdir -p $$(dir $$@) $(HANDOFF)/logs
	@echo "constraints of $(DESIGN_$(2)), $(1), mode $$*"
	@FLOW_DIR=flow BUILD_DIR=$$(HANDOFF_SRC_$(1)_$(2)) STAGE_IN=final SDC_FILE=constraints/$(DESIGN_$(2)).$$*.sdc SDC_OUT=$$@ \
		BLOCK_LEFS="$$(HANDOFF_BLOCK_LEFS_$(1)_$(2))" BLOCK_LIBS="$$(HANDOFF_BLOCK_LIBS_$(1)_$(2))" \
		$$(call layout,flow/common/write_sdc.tcl,$(HANDOFF)/logs/sdc_$(1)_$(2)_$$*.log) \
		|| { grep -E '^(Error|\[ERROR)' $(HANDOFF)/logs/sdc_$(1)_$(2)_$$*.log | tail -5; rm -f $$@; exit 1; }
HANDOFF_FILES += $$(HANDOFF_FILES_$(1)_$(2))
endef
$(foreach variant,$(HANDOFF_VARIANTS),$(foreach level,partition top,$(eval $(call handoff_rule,$(variant),$(level)))))

# every view present and not empty, no text view naming a path of the
# installed kit or flow, and a list of sums for the integrator
HANDOFF_TEXT = $(filter %.def %.v %.lef %.lib %.spef %.sdc,$(HANDOFF_FILES))
handoff: $(HANDOFF_FILES)
	@python3 scripts/handoff_check.py --root $(HANDOFF) --forbid "$(FLOW_HOME)" --forbid "$(PDK_ROOT)" \
		--forbid /opt/ $(HANDOFF_FILES)
