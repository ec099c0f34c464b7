# command lines of synthesis, layout and equivalence

THREADS ?= 6
CPUS ?= 0-$(shell expr $(THREADS) - 1)
PIN = taskset -c $(CPUS)

SYNTH_TIMEOUT ?= 3600
LAYOUT_TIMEOUT ?= 7200
EQCHECK_TIMEOUT ?= 3600
EQCHECK_BUDGET ?= 3000

SYNTH_TOOL = $(PIN) timeout $(SYNTH_TIMEOUT) gatesyn tools/synth.tcl
LAYOUT_TOOL = $(PIN) timeout $(LAYOUT_TIMEOUT) laypnr -threads $(THREADS) -no_splash -exit
REFERENCE_TOOL = $(PIN) timeout $(SYNTH_TIMEOUT) gatesyn ref --threads $(THREADS)
EQCHECK_TOOL = $(PIN) timeout $(EQCHECK_TIMEOUT) eqcheck
HOOK_DIR = tools/hooks

tool-versions:
	@gatesyn --version 2>&1 | head -1
	@laypnr --version 2>&1 | head -1
	@poppy --version 2>&1 | head -1
	@eqcheck --version 2>&1 | head -1

# The checker refuses paths through a symbolic link and inputs in its working folder, so it runs in the
# real folder behind build/ with every input copied one folder below. Only exit 0 is a proof: 1 is a
# difference and 2 no answer. Macros and blocks are compared at their pins as the reference's boxes,
# so their Liberty stays out of the job, where it would stand for the same modules twice.
define eqcheck_rules
equivalence-$(1): build/$(1)/eqcheck/proved

build/$(1)/eqcheck/in/ref.v: build/$(1)/stamps/synth.sum
	@mkdir -p $$(@D)
	@echo "$(1): equivalence reference"
	@$(REFERENCE_TOOL) --top $(1) $$(addprefix --lib ,$(SLOW_LIBS)) $$(addprefix --blackbox ,$(MACROS_$(1)) $(BLOCKS_$(1))) \
		--remove-port $(SCAN_OUT_PORT) --findings $$@.findings -o $$@ $(call rtl_files,$(1)) \
		$(foreach m,$(MACROS_$(1)),rtl/macros/$(m).v) \
		> build/$(1)/logs/eqcheck_ref.log 2>&1 || (tail -20 build/$(1)/logs/eqcheck_ref.log; exit 1)

build/$(1)/eqcheck/in/netlist.v: build/$(1)/$(EQ_STAGE).odb flow/stages/netlist.tcl
	@mkdir -p $$(@D)
	@echo "$(1): netlist of $(EQ_STAGE)"
	@$$($(1)_env) STAGE=$(EQ_STAGE) IN_DB=$$< OUT_NETLIST=$$@ OUT_COMPARED=$$(@D)/compared.v \
		DONT_USE_CELLS="$(DONT_USE_LAYOUT)" $(LAYOUT_TOOL) -log build/$(1)/logs/eqcheck_netlist.log \
		flow/stages/netlist.tcl > /dev/null || (tail -20 build/$(1)/logs/eqcheck_netlist.log; exit 1)

build/$(1)/eqcheck/job.yaml: build/$(1)/eqcheck/in/ref.v build/$(1)/eqcheck/in/netlist.v build/$(1)/synth.v tools/eqcheck_job.tcl designs/$(1).json
	@rm -rf build/$(1)/eqcheck/in/stages
	@cp -r build/$(1)/synth_stages build/$(1)/eqcheck/in/stages
	@tclsh tools/eqcheck_job.tcl designs/$(1).json build/$(1)/eqcheck/in/ref.v.findings $(1) $(EQCHECK_BUDGET) $(THREADS) $(SCAN_ENABLE_PORT)=0 \
		$$(realpath $(SLOW_LIBS)) > $$@

build/$(1)/eqcheck/proved: build/$(1)/eqcheck/job.yaml
	@rm -f $$@
	@echo "$(1): equivalence of $(EQ_STAGE) with the RTL"
	@cd $$(realpath build/$(1)/eqcheck) && $(EQCHECK_TOOL) --config job.yaml > eqcheck.log 2>&1; \
		status=$$$$?; tail -5 eqcheck.log; \
		if [ $$$$status -ne 0 ]; then echo "$(1): equivalence not proved (exit $$$$status)"; exit 1; fi
	@touch $$@

.PHONY: equivalence-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call eqcheck_rules,$(level))))

# A level's new synthesized netlist against a previous release's, given as PREVIOUS_NETLIST. Registers
# must pair one to one by name, and macros and blocks are the reference's boxes, as above. The job runs
# on every call, since the previous netlist is not part of any stamp.
PREVIOUS_NETLIST ?=

define previous_rules
equivalence-previous-$(1): build/$(1)/synth.v build/$(1)/eqcheck/in/ref.v tools/eqcheck_previous_job.tcl designs/$(1).json
	@test -n "$$(PREVIOUS_NETLIST)" || (echo "$(1): PREVIOUS_NETLIST is not set"; exit 1)
	@test -s "$$(PREVIOUS_NETLIST)" || (echo "$(1): no netlist at $$(PREVIOUS_NETLIST)"; exit 1)
	@rm -rf build/$(1)/previous
	@mkdir -p build/$(1)/previous/in
	@cp $$(PREVIOUS_NETLIST) build/$(1)/previous/in/previous.v
	@cp build/$(1)/synth.v build/$(1)/previous/in/current.v
	@if grep -q "^module" build/$(1)/eqcheck/in/ref.v.boxes 2>/dev/null; then \
		cp build/$(1)/eqcheck/in/ref.v.boxes build/$(1)/previous/in/boxes.v; boxes=in/boxes.v; else boxes=-; fi; \
		tclsh tools/eqcheck_previous_job.tcl designs/$(1).json $(1) $(EQCHECK_BUDGET) $(THREADS) $$$$boxes \
		$$(realpath $(SLOW_LIBS)) > build/$(1)/previous/job.yaml
	@echo "$(1): equivalence of build/$(1)/synth.v with $$(PREVIOUS_NETLIST)"
	@sha256sum $$(PREVIOUS_NETLIST) build/$(1)/synth.v
	@cd "$$$$(realpath build/$(1)/previous)" && $(EQCHECK_TOOL) --config job.yaml > eqcheck.log 2>&1; \
		status=$$$$?; tail -5 eqcheck.log; \
		if [ $$$$status -ne 0 ]; then echo "$(1): equivalence with the previous netlist not proved (exit $$$$status)"; exit 1; fi
	@echo "$(1): equivalent to $$(PREVIOUS_NETLIST)"

.PHONY: equivalence-previous-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call previous_rules,$(level))))

.PHONY: tool-versions
