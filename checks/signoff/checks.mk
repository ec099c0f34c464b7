include tools/checks.mk

PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# targets of the specification
LEVEL_SKEW_PS = 80
LEVEL_INSERTION_PS = 350
HIERARCHY_SKEW_PS = 100
HIERARCHY_INSERTION_PS = 600
SLVT_MAX_PCT = 32
CHANNEL_MAX_UM = 12
HOLD_CAP_PCT_mcfe_chan = 8
HOLD_CAP_PCT_mcfe_top = 10
SCAN_CHAINS_mcfe_chan = 4
SCAN_CHAINS_mcfe_top = 20

CHECK_CORNERS = slow typical fast
FLAT_CORNERS = slow fast
KIT_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
KIT_SEQUENTIAL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)

# the package that the reset benches import, which a netlist does not hold
BENCH_PACKAGES = rtl/common/mcfe_pkg.sv

# each check reads the level's final database and the SPEF beside it. to try the checks on an
# earlier stage, point CHECK_DB_LEVEL at its database and set CHECK_ESTIMATES=1, which lets the
# timing checks run on wires estimated from the placement.
CHECK_ESTIMATES ?= 0
$(foreach level,$(LEVELS),$(eval CHECK_DB_$(level) ?= build/$(level)/final.odb))
$(foreach level,$(LEVELS),$(eval CHECK_DIR_$(level) ?= build/$(level)/checks))

check_libs = $(1) $(foreach m,$(MACROS_$(2)),$(LIB_DIR)/$(m).lib)
check_env = DESIGN=$(1) LEVEL_DB=$(CHECK_DB_$(1)) LEVEL_NETLIST=$(CHECK_DIR_$(1))/netlist.v \
	CHECK_DIR=$(CHECK_DIR_$(1)) SDC_FILE=constraints/$(1).sdc MACROS="$(MACROS_$(1))" \
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1))" \
	CHECK_LIBS_SLOW="$(call check_libs,$(SLOW_LIBS),$(1))" \
	CHECK_LIBS_TYPICAL="$(call check_libs,$(TYPICAL_LIBS),$(1))" \
	CHECK_LIBS_FAST="$(call check_libs,$(FAST_LIBS),$(1))" \
	BLOCK_VIEWS="$(foreach b,$(BLOCKS_$(1)),$(b) $(CHECK_DIR_$(b))/netlist.v $(basename $(CHECK_DB_$(b))).spef)" \
	CHECK_ESTIMATES=$(CHECK_ESTIMATES)
block_netlists = $(foreach b,$(BLOCKS_$(1)),$(CHECK_DIR_$(b))/netlist.v)

# the script's own lines from a log of the layout tool
SHOW_CHECK = grep -v -E '^(read |wrote |generated-by|\[INFO|\[WARNING)'

define check_rules
$(CHECK_DIR_$(1))/netlist.v: $(CHECK_DB_$(1)) checks/signoff/netlist.tcl
	@mkdir -p $$(@D)
	@echo "$(1): netlist of $(CHECK_DB_$(1))"
	@$(call check_env,$(1)) IN_DB=$$< OUT_NETLIST=$$@ $(LAYOUT_TOOL) checks/signoff/netlist.tcl \
		> $(CHECK_DIR_$(1))/netlist.log 2>&1 || (tail -20 $(CHECK_DIR_$(1))/netlist.log; exit 1)

check-scan-shift-$(1): $(CHECK_DIR_$(1))/netlist.v $(call block_netlists,$(1))
	@echo "$(1): scan shift through every chain"
	@$(PYTHON) checks/signoff/scan_shift.py --design designs/$(1).json --netlists $$^ \
		--chains $(SCAN_CHAINS_$(1)) --kit-models $(KIT_CELL_MODELS) \
		--models $(foreach m,$(MACROS_$(1)),rtl/macros/$(m).v) --out $(CHECK_DIR_$(1))/scan_shift

# on the RTL and then on the final netlists, each from unknown values
check-reset-x-$(1): $(CHECK_DIR_$(1))/netlist.v $(call block_netlists,$(1))
	@echo "$(1): control outputs after reset, four states, RTL and netlist"
	@status=0; \
	$(PYTHON) checks/signoff/reset_x.py --design designs/$(1).json --bench tests/cases/$(1)_reset_x_tb.sv \
		--top $(1)_reset_x_tb --models $(foreach m,$(MACROS_$(1)),rtl/macros/$(m).v) \
		--library $(KIT_SEQUENTIAL_MODELS) --out $(CHECK_DIR_$(1))/reset_x || status=1; \
	$(PYTHON) checks/signoff/reset_x.py --design designs/$(1).json --bench tests/cases/$(1)_reset_x_tb.sv \
		--top $(1)_reset_x_tb --models $(foreach m,$(MACROS_$(1)),rtl/macros/$(m).v) \
		--netlists $$^ --packages $(BENCH_PACKAGES) --kit-models $(KIT_CELL_MODELS) \
		--out $(CHECK_DIR_$(1))/reset_x_netlist || status=1; \
	exit $$$$status

check-clock-tree-$(1): $(CHECK_DIR_$(1))/netlist.v $(call block_netlists,$(1))
	@echo "$(1): clock skew, insertion and clock-path slew"
	@failed=0; \
	for mode in $(MODES); do \
		for corner in $(CHECK_CORNERS); do \
			log=$(CHECK_DIR_$(1))/clock_tree_$$$${mode}_$$$$corner.log; \
			$(call check_env,$(1)) SIGNOFF_MODE=$$$$mode CORNER=$$$$corner \
				LEVEL_SKEW_PS=$(LEVEL_SKEW_PS) LEVEL_INSERTION_PS=$(LEVEL_INSERTION_PS) \
				HIERARCHY_SKEW_PS=$(HIERARCHY_SKEW_PS) HIERARCHY_INSERTION_PS=$(HIERARCHY_INSERTION_PS) \
				$(LAYOUT_TOOL) checks/signoff/clock_tree.tcl > $$$$log 2>&1 || failed=$$$$((failed + 1)); \
			$(SHOW_CHECK) $$$$log; \
		done; \
	done; \
	[ $$$$failed -eq 0 ]

check-hold-buffers-$(1): $(CHECK_DB_$(1))
	@mkdir -p $(CHECK_DIR_$(1))
	@echo "$(1): hold-buffer area by net class"
	@$(call check_env,$(1)) IN_DB=$(CHECK_DB_$(1)) SIGNOFF_MODE=func HOLD_CAP_PCT=$(HOLD_CAP_PCT_$(1)) \
		HOLD_REPORT=$(CHECK_DIR_$(1))/hold_buffers.rst $(LAYOUT_TOOL) checks/signoff/hold_buffers.tcl \
		> $(CHECK_DIR_$(1))/hold_buffers.log 2>&1; \
		status=$$$$?; $(SHOW_CHECK) $(CHECK_DIR_$(1))/hold_buffers.log; exit $$$$status

check-route-reports-$(1): $(foreach stage,$(ROUTE_STAGES),build/$(1)/reports/$(stage).done)
	@echo "$(1): stage reports of the routed layout against their bounds"
	@tclsh checks/placement_reports.tcl build/$(1)/reports final $(MODES)
	@tclsh checks/route_reports.tcl build/$(1)/reports $(MODES)

check-targets-$(1): $(CHECK_DB_$(1))
	@mkdir -p $(CHECK_DIR_$(1))
	@echo "$(1): threshold share, utilization and channels"
	@$(call check_env,$(1)) IN_DB=$(CHECK_DB_$(1)) SLVT_MAX_PCT=$(SLVT_MAX_PCT) CHANNEL_MAX_UM=$(CHANNEL_MAX_UM) \
		$(LAYOUT_TOOL) checks/signoff/targets.tcl > $(CHECK_DIR_$(1))/targets.log 2>&1; \
		status=$$$$?; $(SHOW_CHECK) $(CHECK_DIR_$(1))/targets.log; exit $$$$status

check-flat-timing-$(1): $(CHECK_DIR_$(1))/netlist.v $(call block_netlists,$(1))
	@echo "$(1): flat timing with every partition copy"
	@failed=0; \
	for mode in $(MODES); do \
		for corner in $(FLAT_CORNERS); do \
			log=$(CHECK_DIR_$(1))/flat_timing_$$$${mode}_$$$$corner.log; \
			$(call check_env,$(1)) SIGNOFF_MODE=$$$$mode CORNER=$$$$corner FLAT_SDC_FILE=constraints/$(1)_flat.sdc \
				$(LAYOUT_TOOL) checks/signoff/flat_timing.tcl > $$$$log 2>&1 || failed=$$$$((failed + 1)); \
			$(SHOW_CHECK) $$$$log; \
		done; \
	done; \
	[ $$$$failed -eq 0 ]

.PHONY: check-scan-shift-$(1) check-reset-x-$(1) check-clock-tree-$(1) check-hold-buffers-$(1) \
	check-targets-$(1) check-flat-timing-$(1) check-route-reports-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# flat timing needs partitions below the level
FLAT_LEVELS = $(foreach level,$(RELEASE_LEVELS),$(if $(BLOCKS_$(level)),$(level)))

check-scan-shift: $(addprefix check-scan-shift-,$(RELEASE_LEVELS))
check-reset-x: $(addprefix check-reset-x-,$(RELEASE_LEVELS))
check-clock-tree: $(addprefix check-clock-tree-,$(RELEASE_LEVELS))
check-hold-buffers: $(addprefix check-hold-buffers-,$(RELEASE_LEVELS))
check-targets: $(addprefix check-targets-,$(RELEASE_LEVELS))
check-route-reports: $(addprefix check-route-reports-,$(RELEASE_LEVELS))
check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_LEVELS))

SIGNOFF_CHECKS = check-route-reports check-scan-shift check-reset-x check-clock-tree check-hold-buffers check-targets \
	check-flat-timing

# every check runs, whatever the ones before it found
signoff-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory -k $$check || failed="$$failed $$check"; \
	done; \
	for check in $$failed; do echo "failed: $$check"; done; \
	echo "signoff checks: $(words $(SIGNOFF_CHECKS)) run, failed:$${failed:- none}"; \
	[ -z "$$failed" ]

.PHONY: check-scan-shift check-reset-x check-clock-tree check-hold-buffers check-targets check-flat-timing \
	check-route-reports signoff-checks
