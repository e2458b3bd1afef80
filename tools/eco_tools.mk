# command lines of the kit-update ECO, included by eco/eco.mk

ECO_LAYPNR ?= laypnr
ECO_THREADS ?= 4

# one layout session: $(1) script, $(2) log
eco_layout = $(ECO_LAYPNR) -exit -no_splash -threads $(ECO_THREADS) $(1) > $(2) 2>&1

# equivalence of an ECO netlist with the RTL: $(1) design, $(2) netlist,
# $(3) proof stages of the frozen design's synthesis, $(4) output folder,
# $(5) clock and box options, $(6) sources
eco_equivalence = python3 tools/equivalence.py --top $(1) --netlist $(2) --stages $(3) --out $(4) \
	$(5) --threads $(ECO_THREADS) $(6)
