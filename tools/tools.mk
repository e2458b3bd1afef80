# command lines of synthesis and of the layout tool, included by the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr

# the constraints source the port budget helper of the sign-off command
SDC_HELPER_DIR ?= /opt/signoff

# synthesis of one level: $(1) design, $(2) output folder, $(3) constraints,
# $(4) Liberty of hardened blocks, $(5) sources
synthesize = $(GATESYN) tools/synth.tcl level=$(1) out=$(2) sdc=$(3) \
	sdc_dir=$(SDC_HELPER_DIR) libs="$(4)" threads=$(THREADS) $(5) \
	> $(2)/logs/synth.log 2>&1

# one layout stage: $(1) script, $(2) log
layout = $(LAYPNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# equivalence of a placed netlist with the RTL: $(1) design, $(2) netlist,
# $(3) proof stages of synthesis, $(4) output folder, $(5) clock and box
# options, $(6) sources
equivalence = python3 tools/equivalence.py --top $(1) --netlist $(2) --stages $(3) --out $(4) \
	$(5) --threads $(THREADS) $(6)
