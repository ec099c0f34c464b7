# command lines of synthesis and layout

THREADS ?= 6
CPUS ?= 0-$(shell expr $(THREADS) - 1)
PIN = taskset -c $(CPUS)

SYNTH_TIMEOUT ?= 3600
LAYOUT_TIMEOUT ?= 7200

SYNTH_TOOL = $(PIN) timeout $(SYNTH_TIMEOUT) gatesyn tools/synth.tcl
LAYOUT_TOOL = $(PIN) timeout $(LAYOUT_TIMEOUT) laypnr -threads $(THREADS) -no_splash -exit
HOOK_DIR = tools/hooks

tool-versions:
	@gatesyn --version 2>&1 | head -1
	@laypnr --version 2>&1 | head -1
	@poppy --version 2>&1 | head -1
	@eqcheck --version 2>&1 | head -1

.PHONY: tool-versions
