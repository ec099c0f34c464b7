LEVELS = mcfe_chan mcfe_top

# kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VTS = RVT LVT
vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(VTS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS = $(call corner_libs,SS)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# DFFHQx4 has no scan twin, scan flops come in after the floorplan, and clock gates are only instantiated
DONT_USE_LAYOUT = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICG*
DONT_USE_SYNTH = $(DONT_USE_LAYOUT) SDF*

# levels; a hardened partition stands in the top as a block with its own abstract and slow view
MACROS_mcfe_chan =
MACROS_mcfe_top = fakeram_256x64 fakeregfile_64x64
BLOCKS_mcfe_top = mcfe_chan
KEEP_MODULES = mcfe_sync mcfe_reset_sync
design_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))
RTL_FILES ?=
rtl_files = $(if $(RTL_FILES),$(RTL_FILES),$(call design_files,$(1)))
macro_lefs = $(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef) $(foreach b,$(BLOCKS_$(1)),build/$(b)/views/$(b).lef)
macro_libs = $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib) $(foreach b,$(BLOCKS_$(1)),build/$(b)/views/$(b)_slow.lib)

STAGES = floorplan power_grid scan_swap global_place scan_stitch repair detail_place
MODES = func shift

.DEFAULT_GOAL := place-mcfe_chan

include tools/tools.mk

OPENROAD = $(PIN) timeout 600 openroad -no_splash -exit

export FLOW_HOME PLATFORM_DIR THREADS HOOK_DIR

# synthesis, floorplan and placement of one level
define level_rules
$(1)_env = DESIGN=$(1) \
	LIB_FILES="$(SLOW_LIBS) $(call macro_libs,$(1))" \
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1))" \
	SDC_FILE=constraints/$(1).sdc \
	SYNTH_NETLIST=build/$(1)/synth.v \
	REPORT_DIR=build/$(1)/reports

synth-$(1): build/$(1)/synth.v

build/$(1)/synth.v: $(call rtl_files,$(1)) constraints/$(1).sdc tools/synth.tcl
	@mkdir -p build/$(1)/reports build/$(1)/logs
	@echo "$(1): synthesis"
	@$$($(1)_env) RTL_FILES="$(call rtl_files,$(1))" MACROS="$(MACROS_$(1)) $(BLOCKS_$(1))" KEEP_MODULES="$(KEEP_MODULES)" \
		DONT_USE_CELLS="$(DONT_USE_SYNTH)" $(SYNTH_TOOL) > build/$(1)/logs/synth.log 2>&1 \
		|| (tail -20 build/$(1)/logs/synth.log; exit 1)
	@grep -h "^cells\|^registers\|^area" build/$(1)/reports/synth_results.txt

build/$(1)/floorplan.odb: build/$(1)/synth.v flow/$(1)/pins.tcl
build/$(1)/power_grid.odb: build/$(1)/floorplan.odb
build/$(1)/scan_swap.odb: build/$(1)/power_grid.odb
build/$(1)/global_place.odb: build/$(1)/scan_swap.odb
build/$(1)/scan_stitch.odb: build/$(1)/global_place.odb
build/$(1)/repair.odb: build/$(1)/scan_stitch.odb
build/$(1)/detail_place.odb: build/$(1)/repair.odb

floorplan-$(1): build/$(1)/power_grid.odb build/$(1)/scan_swap.odb

place-$(1): build/$(1)/detail_place.odb
	@tclsh checks/placement_reports.tcl build/$(1)/reports detail_place $(MODES)
	@$$($(1)_env) CHECK_STAGE=floorplan CHECK_DEF=build/$(1)/power_grid.def $(OPENROAD) \
		-log build/$(1)/logs/floorplan_check.log checks/floorplan_check.tcl > /dev/null \
		|| (grep "^FAIL" build/$(1)/logs/floorplan_check.log; tail -3 build/$(1)/logs/floorplan_check.log; exit 1)
	@$$($(1)_env) CHECK_STAGE=placed CHECK_DEF=build/$(1)/detail_place.def $(OPENROAD) \
		-log build/$(1)/logs/placed_check.log checks/floorplan_check.tcl > /dev/null \
		|| (grep "^FAIL" build/$(1)/logs/placed_check.log; tail -3 build/$(1)/logs/placed_check.log; exit 1)
	@grep -h "^pass\|^info" build/$(1)/logs/placed_check.log

early-$(1): build/$(1)/detail_place.def
	signoff run signoff/$(1).toml --early build/$(1)/detail_place.def

.PHONY: synth-$(1) floorplan-$(1) place-$(1) early-$(1)
endef

# one stage: its database and DEF, a report in each mode and a picture
define stage_rule
build/$(1)/$(2).odb: flow/stages/$(2).tcl flow/stages/load.tcl flow/$(1)/settings.tcl $(wildcard flow/$(1)/$(2).tcl) constraints/$(1).sdc
	@mkdir -p build/$(1)/reports build/$(1)/logs build/$(1)/images
	@echo "$(1): $(2)"
	@$$($(1)_env) STAGE=$(2) OUT_DB=$$@ DONT_USE_CELLS="$(DONT_USE_LAYOUT)" \
		IN_DB=$$(filter %.odb,$$(filter-out $$@,$$^)) \
		$(LAYOUT_TOOL) -log build/$(1)/logs/$(2).log flow/stages/$(2).tcl > /dev/null \
		|| (tail -20 build/$(1)/logs/$(2).log; exit 1)
	@$(foreach mode,$(MODES),$$($(1)_env) STAGE=$(2) IN_DB=$$@ SIGNOFF_MODE=$(mode) \
		DONT_USE_CELLS="$(DONT_USE_LAYOUT)" $(LAYOUT_TOOL) -log build/$(1)/reports/$(2)_$(mode).log \
		flow/stages/report.tcl > /dev/null || (tail -20 build/$(1)/reports/$(2)_$(mode).log; exit 1);)
	@$$($(1)_env) STAGE=$(2) QT_QPA_PLATFORM=offscreen $(OPENROAD) \
		-log build/$(1)/logs/$(2)_image.log flow/stages/image.tcl > /dev/null

build/$(1)/$(2).def: build/$(1)/$(2).odb
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(level),$(stage)))))

clean-%:
	rm -rf build/$*
