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
TYPICAL_LIBS = $(call corner_libs,TT)
FAST_LIBS = $(call corner_libs,FF)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
CELL_GDS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# DFFHQx4 has no scan twin, scan flops come in after the floorplan, and clock gates are only instantiated
DONT_USE_LAYOUT = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICG*
DONT_USE_SYNTH = $(DONT_USE_LAYOUT) SDF*

# levels; a hardened partition stands in the top as a block with its own abstract and a view for each corner
MACROS_mcfe_chan =
MACROS_mcfe_top = fakeram_256x64 fakeregfile_64x64
BLOCKS_mcfe_top = mcfe_chan
KEEP_MODULES = mcfe_sync mcfe_reset_sync
design_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))
RTL_FILES ?=
rtl_files = $(if $(RTL_FILES),$(RTL_FILES),$(call design_files,$(1)))
macro_lefs = $(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef) $(foreach b,$(BLOCKS_$(1)),build/$(b)/views/$(b).lef)
macro_libs = $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib) $(foreach b,$(BLOCKS_$(1)),build/$(b)/views/$(b)_$(2).lib)
block_views = $(foreach b,$(BLOCKS_$(1)),build/$(b)/views/$(b).lef $(foreach c,$(VIEW_CORNERS),build/$(b)/views/$(b)_$(c).lib))
block_gds = $(foreach b,$(BLOCKS_$(1)),build/$(b)/final.gds)

# The kit's regfile ships no layout, so its cell may stay empty in the merged GDS.
GDS_ALLOW_EMPTY = fake.*

# stages; CI runs the placement stages, and everything from the tree on is repaired and reported at both corners
PLACE_STAGES = floorplan power_grid scan_swap global_place scan_stitch repair spares detail_place
ROUTE_STAGES = clock_tree tree_repair global_route detail_route eco final
STAGES = $(PLACE_STAGES) $(ROUTE_STAGES)
stage_corners = $(if $(filter $(1),$(ROUTE_STAGES)),slow fast,slow)
MODES = func shift
VIEW_CORNERS = slow typical fast
EQ_STAGE = detail_place
SCAN_ENABLE_PORT = scan_en
SCAN_OUT_PORT = scan_out

# The pairs floorplan:synth power_grid:floorplan ... give each stage the one before it.
stage_pairs = $(join $(STAGES),$(addprefix :,synth $(STAGES)))
stage_before = $(patsubst $(1):%,%,$(filter $(1):%,$(stage_pairs)))
stage_input = $(if $(filter synth,$(call stage_before,$(2))),build/$(1)/synth.v,build/$(1)/$(call stage_before,$(2)).odb)

# sources of a stage: its own script, the level's part of it, and what every session reads
STAGE_FILES_floorplan = pins.tcl
stage_sources = flow/stages/$(2).tcl flow/stages/load.tcl flow/$(1)/settings.tcl constraints/$(1).sdc \
	$(wildcard flow/$(1)/$(2).tcl tools/hooks/load.tcl tools/hooks/$(2).tcl) $(addprefix flow/$(1)/,$(STAGE_FILES_$(2)))
report_sources = flow/stages/report.tcl flow/stages/image.tcl flow/stages/load.tcl flow/$(1)/settings.tcl \
	constraints/$(1).sdc $(wildcard tools/hooks/load.tcl)

# CI places the main partition and proves its netlist, and holds the other levels' netlists to their
# constraints before layout.
CI_LEVEL = mcfe_chan
early_input = $(if $(filter $(1),$(CI_LEVEL)),build/$(1)/detail_place.def,build/$(1)/synth.v)

.DEFAULT_GOAL := place-$(CI_LEVEL)

include tools/tools.mk

OPENROAD = $(PIN) timeout 600 openroad -no_splash -exit
# the hand-off's extraction of the whole top takes longer than a picture
EXTRACT_OPENROAD = $(PIN) timeout 3600 openroad -no_splash -exit
KLAYOUT = timeout 1200 klayout -zz

export FLOW_HOME PLATFORM_DIR THREADS HOOK_DIR

# A target is redone when the content of its sources changes, not their dates. Its stamp holds their
# checksums and the settings that make passes on, and is written again only when these differ, so a
# fresh checkout builds everything and an unchanged tree builds nothing.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# hand-off folder of a level, and the corners at which its worst slack is read
handoff_dir = build/handoff/$(1)
HANDOFF_CORNERS = slow fast

# Views come from the routed database. CI, which only places the partition, gives VIEW_STAGE=detail_place
# for the top's synthesis, and the stamp holds the stage, so the views are written again from the
# routed database afterwards.
VIEW_STAGE ?= final

# synthesis, placement, routing, views and sign-off of one level
define level_rules
$(1)_env = DESIGN=$(1) \
	LIB_FILES="$(SLOW_LIBS) $(call macro_libs,$(1),slow)" \
	LIB_FILES_SLOW="$(SLOW_LIBS) $(call macro_libs,$(1),slow)" \
	LIB_FILES_TYPICAL="$(TYPICAL_LIBS) $(call macro_libs,$(1),typical)" \
	LIB_FILES_FAST="$(FAST_LIBS) $(call macro_libs,$(1),fast)" \
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1))" \
	RC_RULES=$(RC_RULES) \
	SDC_FILE=constraints/$(1).sdc \
	SYNTH_NETLIST=build/$(1)/synth.v \
	REPORT_DIR=build/$(1)/reports

build/$(1)/stamps/synth.sum: FORCE
	$$(call stamp,designs/$(1).json $(call rtl_files,$(1)) constraints/$(1).sdc tools/synth.tcl,$$($(1)_env) $(MACROS_$(1)) $(BLOCKS_$(1)) $(KEEP_MODULES) $(DONT_USE_SYNTH))

build/$(1)/stamps/report.sum: FORCE
	$$(call stamp,$(call report_sources,$(1)),$$($(1)_env) $(DONT_USE_LAYOUT) $(MODES))

build/$(1)/stamps/gds.sum: FORCE
	$$(call stamp,flow/stages/gds_merge.py,$(TECH_LEF) $(CELL_LEFS) $(CELL_GDS) $(LAYER_MAP) $(GDS_ALLOW_EMPTY))

build/$(1)/stamps/views.sum: FORCE
	$$(call stamp,flow/stages/views.tcl flow/stages/abstract.tcl flow/stages/load.tcl flow/$(1)/settings.tcl constraints/$(1).sdc constraints/$(1)_views.sdc,$$($(1)_env) $(VIEW_STAGE))

synth-$(1): build/$(1)/synth.v

build/$(1)/synth.v: build/$(1)/stamps/synth.sum $(call block_views,$(1))
	@mkdir -p build/$(1)/reports build/$(1)/logs
	@echo "$(1): synthesis"
	@$$($(1)_env) RTL_FILES="$(call rtl_files,$(1))" MACROS="$(MACROS_$(1)) $(BLOCKS_$(1))" KEEP_MODULES="$(KEEP_MODULES)" \
		DONT_USE_CELLS="$(DONT_USE_SYNTH)" STAGES_DIR=build/$(1)/synth_stages $(SYNTH_TOOL) > build/$(1)/logs/synth.log 2>&1 \
		|| (tail -20 build/$(1)/logs/synth.log; exit 1)
	@grep -h "^cells\|^registers\|^area" build/$(1)/reports/synth_results.txt

floorplan-$(1): build/$(1)/reports/power_grid.done build/$(1)/reports/scan_swap.done

place-$(1): $(foreach stage,$(PLACE_STAGES),build/$(1)/reports/$(stage).done)
	@tclsh checks/placement_reports.tcl build/$(1)/reports detail_place $(MODES)
	@$$($(1)_env) CHECK_STAGE=floorplan CHECK_DEF=build/$(1)/power_grid.def $(OPENROAD) \
		-log build/$(1)/logs/floorplan_check.log checks/floorplan_check.tcl > /dev/null \
		|| (grep "^FAIL" build/$(1)/logs/floorplan_check.log; tail -3 build/$(1)/logs/floorplan_check.log; exit 1)
	@$$($(1)_env) CHECK_STAGE=placed CHECK_DEF=build/$(1)/detail_place.def $(OPENROAD) \
		-log build/$(1)/logs/placed_check.log checks/floorplan_check.tcl > /dev/null \
		|| (grep "^FAIL" build/$(1)/logs/placed_check.log; tail -3 build/$(1)/logs/placed_check.log; exit 1)
	@grep -h "^pass\|^info" build/$(1)/logs/placed_check.log

route-$(1): $(foreach stage,$(ROUTE_STAGES),build/$(1)/reports/$(stage).done) build/$(1)/final.gds
	@tclsh checks/placement_reports.tcl build/$(1)/reports final $(MODES)
	@tclsh checks/route_reports.tcl build/$(1)/reports $(MODES)

early-$(1): $(call early_input,$(1))
	signoff run signoff/$(1).toml --early $(call early_input,$(1))

# GDS of the final DEF, with the cells' layouts merged in
build/$(1)/final.gds: build/$(1)/final.def build/$(1)/stamps/gds.sum $(call block_gds,$(1))
	@echo "$(1): gds"
	@$(KLAYOUT) -r flow/stages/gds_merge.py -rd def_file=build/$(1)/final.def -rd out=$$@ \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1))" -rd gds="$(CELL_GDS) $(call block_gds,$(1))" \
		-rd layer_map=$(LAYER_MAP) -rd allow_empty="$(GDS_ALLOW_EMPTY)" > build/$(1)/logs/gds.log 2>&1 \
		|| (tail -20 build/$(1)/logs/gds.log; exit 1)
	@grep -h "^gds" build/$(1)/logs/gds.log

$(1)_view_source = $(VIEW_STAGE)

views-$(1): build/$(1)/views/$(1).lef $(foreach c,$(VIEW_CORNERS),build/$(1)/views/$(1)_$(c).lib)

build/$(1)/views/$(1).lef: build/$(1)/$$($(1)_view_source).odb build/$(1)/stamps/views.sum
	@mkdir -p build/$(1)/views
	@echo "$(1): abstract from $$($(1)_view_source)"
	@$$($(1)_env) STAGE=$$($(1)_view_source) IN_DB=$$< OUT_LEF=$$@ DONT_USE_CELLS="$(DONT_USE_LAYOUT)" \
		$(LAYOUT_TOOL) -log build/$(1)/logs/abstract.log flow/stages/abstract.tcl > /dev/null \
		|| (tail -20 build/$(1)/logs/abstract.log; exit 1)

build/$(1)/views/$(1)_%.lib: build/$(1)/$$($(1)_view_source).odb build/$(1)/stamps/views.sum
	@mkdir -p build/$(1)/views
	@echo "$(1): $$* view from $$($(1)_view_source)"
	@$$($(1)_env) STAGE=$$($(1)_view_source) IN_DB=$$< CORNERS=$$* OUT_LIB=$$@ SDC_FILE=constraints/$(1)_views.sdc \
		DONT_USE_CELLS="$(DONT_USE_LAYOUT)" $(LAYOUT_TOOL) -log build/$(1)/logs/view_$$*.log flow/stages/views.tcl > /dev/null \
		|| (tail -20 build/$(1)/logs/view_$$*.log; exit 1)

# the whole sign-off of one level, into build/signoff/NAME, where the top's run looks for its partition's.
# It needs the layout, not the stage reports' bounds, which the own checks judge (check-route-reports).
signoff-$(1): $(foreach stage,$(ROUTE_STAGES),build/$(1)/reports/$(stage).done) build/$(1)/final.gds views-$(1)
	signoff run signoff/$(1).toml -j $(THREADS) $$(SIGNOFF_FLAGS)

# hand-off views: GDS, abstract, timing views, netlist, parasitics, constraints of each mode and the
# hold-buffer report with the worst slack of each mode at the slow and the fast corner
handoff-$(1): $(foreach stage,$(ROUTE_STAGES),build/$(1)/reports/$(stage).done) build/$(1)/final.gds views-$(1) \
	check-hold-buffers-$(1)
	@mkdir -p $(call handoff_dir,$(1))
	@$(foreach mode,$(MODES),$$($(1)_env) STAGE=final IN_DB=build/$(1)/final.odb SIGNOFF_MODE=$(mode) \
		OUT_SDC=$(call handoff_dir,$(1))/$(1)_$(mode).sdc \
		$(if $(filter func,$(mode)),OUT_NETLIST=$(call handoff_dir,$(1))/$(1).v) \
		DONT_USE_CELLS="$(DONT_USE_LAYOUT)" $(LAYOUT_TOOL) -log build/$(1)/logs/handoff_$(mode).log \
		flow/stages/handoff.tcl > /dev/null || (tail -20 build/$(1)/logs/handoff_$(mode).log; exit 1);)
	@$$($(1)_env) IN_DEF=build/$(1)/final.def OUT_SPEF=$(call handoff_dir,$(1))/$(1).spef $(EXTRACT_OPENROAD) \
		-log build/$(1)/logs/handoff_spef.log flow/stages/handoff_spef.tcl > /dev/null \
		|| (tail -20 build/$(1)/logs/handoff_spef.log; exit 1)
	@$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_env) STAGE=final IN_DB=build/$(1)/final.odb \
		SIGNOFF_MODE=$(mode) CORNERS=$(corner) SPEF_FILE=$(call handoff_dir,$(1))/$(1).spef \
		OUT_TIMING=build/$(1)/logs/handoff_timing_$(mode)_$(corner).txt DONT_USE_CELLS="$(DONT_USE_LAYOUT)" \
		$(LAYOUT_TOOL) -log build/$(1)/logs/handoff_timing_$(mode)_$(corner).log flow/stages/handoff_timing.tcl \
		> /dev/null || (tail -20 build/$(1)/logs/handoff_timing_$(mode)_$(corner).log; exit 1);))
	@tclsh flow/stages/hold_table.tcl $(1) $$(CHECK_DIR_$(1))/hold_buffers.rst $(call handoff_dir,$(1))/$(1)_hold_buffers.rst \
		$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),build/$(1)/logs/handoff_timing_$(mode)_$(corner).txt))
	@cp build/$(1)/final.gds $(call handoff_dir,$(1))/$(1).gds
	@cp build/$(1)/views/$(1).lef $(foreach c,$(VIEW_CORNERS),build/$(1)/views/$(1)_$(c).lib) $(call handoff_dir,$(1))/
	@ls $(call handoff_dir,$(1))

.PHONY: synth-$(1) floorplan-$(1) place-$(1) route-$(1) early-$(1) views-$(1) signoff-$(1) handoff-$(1)
endef

# one stage: its database and DEF, then a report in each mode and a picture
define stage_rules
build/$(1)/stamps/$(2).sum: FORCE
	$$(call stamp,$(call stage_sources,$(1),$(2)),$$($(1)_env) $(DONT_USE_LAYOUT) $(call stage_corners,$(2)))

build/$(1)/$(2).odb: build/$(1)/stamps/$(2).sum $(call stage_input,$(1),$(2))
	@mkdir -p build/$(1)/reports build/$(1)/logs
	@echo "$(1): $(2)"
	@$$($(1)_env) STAGE=$(2) CORNERS="$(call stage_corners,$(2))" OUT_DB=$$@ DONT_USE_CELLS="$(DONT_USE_LAYOUT)" \
		IN_DB=$(filter %.odb,$(call stage_input,$(1),$(2))) \
		$(LAYOUT_TOOL) -log build/$(1)/logs/$(2).log flow/stages/$(2).tcl > /dev/null \
		|| (tail -20 build/$(1)/logs/$(2).log; exit 1)

build/$(1)/$(2).def: build/$(1)/$(2).odb

build/$(1)/reports/$(2).done: build/$(1)/$(2).odb build/$(1)/stamps/report.sum
	@$(foreach mode,$(MODES),$$($(1)_env) STAGE=$(2) CORNERS="$(call stage_corners,$(2))" IN_DB=$$< SIGNOFF_MODE=$(mode) \
		DONT_USE_CELLS="$(DONT_USE_LAYOUT)" $(LAYOUT_TOOL) -log build/$(1)/reports/$(2)_$(mode).log \
		flow/stages/report.tcl > /dev/null || (tail -20 build/$(1)/reports/$(2)_$(mode).log; exit 1);)
	@mkdir -p build/$(1)/images
	@$$($(1)_env) STAGE=$(2) QT_QPA_PLATFORM=offscreen $(OPENROAD) \
		-log build/$(1)/logs/$(2)_image.log flow/stages/image.tcl > /dev/null
	@touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# the released design
RELEASE_LEVELS = mcfe_chan mcfe_top

# Every released level is built and judged, partition first, and then the project's own checks, whatever
# the earlier ones found. --record writes each run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?= --record
signoff:
	@failed=""; \
	for target in $(addprefix signoff-,$(RELEASE_LEVELS)) signoff-checks; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	echo "make signoff: failed:$${failed:- none}"; \
	[ -z "$$failed" ]

handoff: $(addprefix handoff-,$(RELEASE_LEVELS))

# Power and static IR at each level's full load, from the all-read and all-write runs, beside the
# sustained workload that the sign-off itself takes.
LOADS = read write
define load_rules
power-$(1)_$(2): $(foreach stage,$(ROUTE_STAGES),build/$(1)/reports/$(stage).done) build/$(1)/final.gds views-$(1)
	signoff run signoff/$(1)_$(2).toml --only power,ir -j $(THREADS) --out build/signoff/$(1)_$(2)

.PHONY: power-$(1)_$(2)
endef
$(foreach level,$(LEVELS),$(foreach load,$(LOADS),$(eval $(call load_rules,$(level),$(load)))))
power-loads: $(foreach level,$(LEVELS),$(addprefix power-$(level)_,$(LOADS)))

# the README's picture, the routed top scaled down from the final stage's image
picture: build/mcfe_top/reports/final.done
	convert build/mcfe_top/images/final.png -resize 400x -colors 64 PNG8:doc/images/mcfe_top_routed.png

# the README's test command
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
ci:
	CI_SIGNOFF_CHECKS=$(CI_SIGNOFF_CHECKS) bash checks/ci.sh

clean-%:
	rm -rf build/$*

.PHONY: FORCE signoff handoff power-loads picture ci

include checks/signoff/checks.mk

# protocol models, outside CI
model:
	bash model/run.sh

.PHONY: model
