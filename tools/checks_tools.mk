# simulator command lines of the short checks; the scripts fill in {files},
# {top} and {seed}

CHECKS_THREADS ?= 2

CHECKS_RTL_SIMULATOR = poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
	-f {files} --top {top} --seed {seed}

# netlists run on the kit's cell models without their timing
CHECKS_GATE_SIMULATOR = poppy sim -nospecify --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
	-f {files} --top {top} --seed {seed}

# timing sessions of the flat check
CHECKS_TIMER = laypnr -exit -no_init -threads $(CHECKS_THREADS)
