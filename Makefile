BUILD := build
PARTITIONS := hpcd_slice hpcd_xbar
LEVELS := $(PARTITIONS) hpcd_top
HANDOFF := gds lef lib netlist spef sdc
SLVT_SHARE_MAX := 32

ifndef FLOW_HOME
$(error FLOW_HOME must name the flow folder of OpenROAD-flow-scripts, which holds the ASAP7 platform)
endif

.PHONY: all ci-flow $(HANDOFF) FORCE
.DELETE_ON_ERROR:

all: $(foreach level,$(LEVELS),final-$(level))

include tools/tools.mk
include scripts/checks.mk

# RTL of a level, from its design file or else every module, and the models that declare the black boxes
design_file = $(if $(filter hpcd_top,$(1)),design.json,designs/$(1).json)
rtl_files = $(filter-out rtl/macros/%,$(if $(wildcard $(call design_file,$(1))),\
  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_file,$(1))),\
  rtl/hpcd_pkg.sv $(filter-out rtl/hpcd_pkg.sv,$(sort $(wildcard rtl/*.sv))))) $(sort $(wildcard rtl/macros/*.sv))

# a setting of a level, as the layout scripts see it
settings = $(shell printf 'source flow/asap7.tcl\nsource flow/$(1).cfg\nputs [concat $(foreach name,$(2),$$$(name))]\n' | tclsh)

# A stamp holds the content of a stage's inputs and changes only with them,
# so a stage is redone when an input's content changes, not its date.
stamp = mkdir -p $(dir $(1)); { echo '$(3)'; sha256sum $(2); } > $(1).new; \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

LAYOUT_SCRIPTS := flow/common.tcl flow/asap7.tcl
MERGE_VERSION := $(shell klayout -v)
CORNERS := slow typical fast
REPAIR_CORNERS := slow fast

# The top has floorplan and grid scripts of its own, and its layout reads the partitions' views.
# Its repair sessions load the fast view beside the slow one, so both are inputs of each stage.
floorplan_script = flow/$(if $(filter hpcd_top,$(1)),floorplan_top,floorplan).tcl
pdn_script = flow/$(if $(filter hpcd_top,$(1)),pdn_top,pdn).tcl
level_views = $(if $(filter hpcd_top,$(1)),$(foreach partition,$(PARTITIONS),\
  $(BUILD)/$(partition)/views/$(partition).lef $(foreach corner,$(REPAIR_CORNERS),$(BUILD)/$(partition)/views/$(partition)_$(corner).lib)))
level_lefs = $(filter %.lef,$(call level_views,$(1)))
level_layouts = $(if $(filter hpcd_top,$(1)),$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final.gds))

# GDS of level $(1) from the routed layout in folder $(2), with the partitions' GDS and the cells'
define merge_gds
klayout -zz -rd def_file=$(2)/final.def -rd output=$(2)/final.gds -rd allow_empty='fakeregfile_.*' \
  -rd tech=$(call settings,$(1),KLAYOUT_TECH) \
  -rd lef_files="$(call settings,$(1),TECH_LEF SC_LEF MACRO_LEF_FILES) $(abspath $(call level_lefs,$(1)))" \
  -rd gds_files="$(call level_layouts,$(1)) $(call settings,$(1),CELL_GDS_FILES)" \
  -r flow/merge_gds.py > $(2)/logs/merge_gds.log 2>&1 || { tail -20 $(2)/logs/merge_gds.log; exit 1; }
endef

define level_rules
.PHONY: synth-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) check-$(1) equiv-$(1) picture-$(1)

synth-$(1): $(BUILD)/$(1)/synth.v

$(BUILD)/$(1)/synth.inputs: FORCE
	@$$(call stamp,$$@,$$(call rtl_files,$(1)) $$(call settings,$(1),MACRO_LIB_FILES) constraints/$(1).sdc flow/$(1).cfg flow/asap7.tcl tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	$$(call run_synthesis,$(1))

place-$(1): $(BUILD)/$(1)/placed.def

$(BUILD)/$(1)/floorplan.inputs: $(BUILD)/$(1)/synth.v $(call level_views,$(1)) FORCE
	@$$(call stamp,$$@,$(BUILD)/$(1)/synth.v $(call level_views,$(1)) $(call floorplan_script,$(1)) $(wildcard flow/$(1).pins) $(LAYOUT_SCRIPTS) flow/$(1).cfg constraints/$(1).sdc,$(LAYOUT_VERSION))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.inputs
	$$(call run_layout,$(1),$(basename $(notdir $(call floorplan_script,$(1)))))

$(BUILD)/$(1)/scan_swap.inputs: $(BUILD)/$(1)/floorplan.odb FORCE
	@$$(call stamp,$$@,$$< flow/scan_swap.tcl $(LAYOUT_SCRIPTS) flow/$(1).cfg,$(LAYOUT_VERSION))

$(BUILD)/$(1)/scan_swap.odb: $(BUILD)/$(1)/scan_swap.inputs
	$$(call run_layout,$(1),scan_swap)

$(BUILD)/$(1)/pdn.inputs: $(BUILD)/$(1)/scan_swap.odb FORCE
	@$$(call stamp,$$@,$$< $(call pdn_script,$(1)) $(LAYOUT_SCRIPTS) flow/$(1).cfg,$(LAYOUT_VERSION))

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.inputs
	$$(call run_layout,$(1),$(basename $(notdir $(call pdn_script,$(1)))))

$(BUILD)/$(1)/place_initial.inputs: $(BUILD)/$(1)/pdn.odb FORCE
	@$$(call stamp,$$@,$$< $(call level_views,$(1)) flow/place.tcl $(LAYOUT_SCRIPTS) flow/$(1).cfg constraints/$(1).sdc,$(LAYOUT_VERSION))

$(BUILD)/$(1)/place_initial.odb: $(BUILD)/$(1)/place_initial.inputs
	$$(call run_layout,$(1),place,PLACE_PASS=initial,place_initial)

$(BUILD)/$(1)/scan_stitch.inputs: $(BUILD)/$(1)/place_initial.odb FORCE
	@$$(call stamp,$$@,$$< flow/scan_stitch.tcl $(LAYOUT_SCRIPTS) flow/$(1).cfg,$(LAYOUT_VERSION))

$(BUILD)/$(1)/scan_stitch.odb: $(BUILD)/$(1)/scan_stitch.inputs
	$$(call run_layout,$(1),scan_stitch)

$(BUILD)/$(1)/place.inputs: $(BUILD)/$(1)/scan_stitch.odb FORCE
	@$$(call stamp,$$@,$$< $(call level_views,$(1)) flow/place.tcl $(LAYOUT_SCRIPTS) flow/$(1).cfg constraints/$(1).sdc,$(LAYOUT_VERSION))

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/place.inputs
	$$(call run_layout,$(1),place,PLACE_PASS=final)

cts-$(1): $(BUILD)/$(1)/cts.odb

$(BUILD)/$(1)/cts.inputs: $(BUILD)/$(1)/placed.def FORCE
	@$$(call stamp,$$@,$(BUILD)/$(1)/place.odb $(call level_views,$(1)) flow/cts.tcl $(LAYOUT_SCRIPTS) flow/$(1).cfg constraints/$(1).sdc,$(LAYOUT_VERSION))

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.inputs
	$$(call run_layout,$(1),cts)

$(BUILD)/$(1)/global_route.inputs: $(BUILD)/$(1)/cts.odb FORCE
	@$$(call stamp,$$@,$$< $(call level_views,$(1)) flow/global_route.tcl $(LAYOUT_SCRIPTS) flow/$(1).cfg constraints/$(1).sdc,$(LAYOUT_VERSION))

$(BUILD)/$(1)/global_route.odb: $(BUILD)/$(1)/global_route.inputs
	$$(call run_layout,$(1),global_route)

route-$(1): $(BUILD)/$(1)/route.odb

$(BUILD)/$(1)/route.inputs: $(BUILD)/$(1)/global_route.odb FORCE
	@$$(call stamp,$$@,$$< $(call level_views,$(1)) flow/detail_route.tcl $(LAYOUT_SCRIPTS) flow/$(1).cfg constraints/$(1).sdc,$(LAYOUT_VERSION))

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.inputs
	$$(call run_layout,$(1),detail_route)

$(BUILD)/$(1)/eco.inputs: $(BUILD)/$(1)/route.odb FORCE
	@$$(call stamp,$$@,$$< $(call level_views,$(1)) flow/eco.tcl $(LAYOUT_SCRIPTS) flow/$(1).cfg constraints/$(1).sdc,$(LAYOUT_VERSION))

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.inputs
	$$(call run_layout,$(1),eco)

final-$(1): $(BUILD)/$(1)/final.gds

$(BUILD)/$(1)/final.inputs: $(BUILD)/$(1)/eco.odb FORCE
	@$$(call stamp,$$@,$$< $(call level_views,$(1)) flow/finish.tcl $(LAYOUT_SCRIPTS) flow/$(1).cfg constraints/$(1).sdc,$(LAYOUT_VERSION))

$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/final.inputs
	$$(call run_layout,$(1),finish)

# The SRAM has no layout, so its cell stays empty in the GDS.
$(BUILD)/$(1)/gds.inputs: $(BUILD)/$(1)/final.def $(call level_layouts,$(1)) $(call level_lefs,$(1)) FORCE
	@$$(call stamp,$$@,$(BUILD)/$(1)/final.def $(call level_layouts,$(1)) $(call level_lefs,$(1)) $$(call settings,$(1),TECH_LEF SC_LEF MACRO_LEF_FILES CELL_GDS_FILES) flow/merge_gds.py,$(MERGE_VERSION))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.inputs
	$$(call merge_gds,$(1),$(BUILD)/$(1))

check-$(1): $(BUILD)/$(1)/placed.def
	python3 scripts/check_floorplan.py $(1) $(BUILD)/$(1)/placed.def

picture-$(1): $(BUILD)/$(1)/placed.png $(BUILD)/$(1)/final.png

$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.def flow/picture.tcl flow/scale_image.py
	DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) FLOW_SETTINGS=flow/$(1).cfg LAYOUT=$$* QT_QPA_PLATFORM=offscreen \
	openroad -threads $(LAYOUT_THREADS) -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/logs/picture_$$*.log 2>&1 \
	|| { tail -30 $(BUILD)/$(1)/logs/picture_$$*.log; exit 1; }
	klayout -zz -rd source=$(BUILD)/$(1)/$$*_large.png -rd target=$$@ -rd size=800 -r flow/scale_image.py

$(BUILD)/$(1)/equiv.inputs: $(BUILD)/$(1)/placed.def FORCE
	@$$(call stamp,$$@,$(BUILD)/$(1)/place.odb $(BUILD)/$(1)/synth.v $$(call rtl_files,$(1)) tools/equivalence.yaml tools/equiv_netlist.tcl tools/tools.mk,$(EQUIV_VERSION))

$(BUILD)/$(1)/equiv.pass: $(BUILD)/$(1)/equiv.inputs
	$$(call run_equivalence,$(1))
	touch $$@

equiv-$(1): $(BUILD)/$(1)/equiv.pass
endef

# Each partition writes its abstract and a timing view per corner from its routed layout, for the top.
define partition_rules
.PHONY: views-$(1)

views-$(1): $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)

$(BUILD)/$(1)/views.inputs: $(BUILD)/$(1)/final.def FORCE
	@$$(call stamp,$$@,$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef flow/views.tcl $(LAYOUT_SCRIPTS) flow/$(1).cfg constraints/$(1).sdc,$(LAYOUT_VERSION))

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/views.inputs
	$$(call run_layout,$(1),views,VIEW_CORNER=$$*,views_$$*)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/$(1)_slow.lib
	@test -f $$@

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level))))

ci-flow: check-hpcd_slice equiv-hpcd_slice

# checks on every landing: model, sign-off of sources, bench and coverage,
# the slice's flow through global placement, the constraints of every level,
# and the proofs of the reset copies and the ingress. The parts go side by
# side (make -j6 ci), and each sign-off run writes only into its own folder
# under $(BUILD)/checks.
QUICK_CHECKS := lock,design,bench,coverage,mutants
EARLY_CORES := 2

# The top's quick run is the longest part. Its mutant proofs wait for a free core
# behind the bench builds, so it keeps 8 cores and starts first.
quick_cores = $(if $(filter hpcd_top,$(1)),8,4)

.PHONY: ci model-test $(foreach level,$(LEVELS),quick-$(level) early-$(level))

ci: quick-hpcd_top $(foreach level,$(PARTITIONS),quick-$(level)) ci-flow \
  $(foreach level,$(LEVELS),early-$(level)) model-test own-bus own-ring own-fourstate own-reset own-crossing own-ingress check-bump-map

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

$(foreach level,$(LEVELS),quick-$(level)): quick-%:
	signoff run -j $(call quick_cores,$*) signoff/$*.toml --only $(QUICK_CHECKS) --out $(BUILD)/checks/$@

# Each level's early run takes its placed layout where the flow has placed it, and else its
# synthesized netlist. CI places only the slice.
early_input = $(BUILD)/$(1)/$(if $(or $(filter hpcd_slice,$(1)),$(wildcard $(BUILD)/$(1)/placed.def)),placed.def,synth.v)

define early_rules
early-$(1): $(call early_input,$(1))
	signoff run -j $(EARLY_CORES) signoff/$(1).toml --early $$< --out $(BUILD)/checks/early-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

# hand-off views, from the routed levels
gds: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds)
	@ls -l $^

netlist spef: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def)
	@ls -l $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.$(if $(filter netlist,$@),v,spef))

lef lib: $(foreach level,$(PARTITIONS),views-$(level))
	@ls -l $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/*.$@)

sdc: $(foreach level,$(PARTITIONS),views-$(level))
	@ls -l $(foreach level,$(LEVELS),constraints/$(level).sdc) $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/*.sdc)

# hand-off folder for chip integration, with a manifest
# handoff-copy builds nothing and fails on a missing file, so that it can take a finished
# build without the risk of starting a layout.
HANDOFF_OUT ?= $(BUILD)/handoff
copy_handoff = python3 scripts/handoff.py --build $(BUILD) --out $(HANDOFF_OUT) --top hpcd_top \
  $(foreach partition,$(PARTITIONS),--partition $(partition)) --corners $(CORNERS) --bus-plan doc/bus_plan_tables.rst

.PHONY: handoff handoff-copy

handoff: all $(foreach partition,$(PARTITIONS),views-$(partition))
	@$(copy_handoff)

handoff-copy:
	@$(copy_handoff)

# sign-off: every level rebuilt to GDS, a whole run of the sign-off command at each level,
# then the own checks. The partitions' runs go side by side, and the top's run, which takes
# their reports, goes beside the own checks that need no sign-off report. The IR sum comes
# last. Each run and check goes on whatever the others give. Only SIGNOFF PASS at every
# level and a pass of the own checks end with status 0. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
SIGNOFF_CORES := 4
SIGNOFF_FLAGS ?=
LAYOUT_CHECKS := $(filter-out ir,$(OWN_CHECKS))

.PHONY: signoff

signoff: all $(foreach level,$(PARTITIONS),views-$(level))
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/*.log; failed=; \
	run() { signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/$$1.toml --out $(SIGNOFF_OUT)/$$1 \
	  > $(SIGNOFF_OUT)/$$1.log 2>&1; }; \
	verdict() { line=$$(tail -n 1 $(SIGNOFF_OUT)/$$1.log); printf '%-11s %s\n' $$1 "$$line"; \
	  case "$$line" in "SIGNOFF PASS"*) ;; *) failed="$$failed $$1";; esac; }; \
	for level in $(PARTITIONS); do run $$level & done; wait; \
	for level in $(PARTITIONS); do verdict $$level; done; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(LAYOUT_CHECKS)" > $(SIGNOFF_OUT)/own-checks.log 2>&1 & \
	checks=$$!; run hpcd_top; verdict hpcd_top; \
	wait $$checks || failed="$$failed own-checks"; cat $(SIGNOFF_OUT)/own-checks.log; \
	$(MAKE) --no-print-directory own-ir || failed="$$failed own-ir"; \
	if [ -n "$$failed" ]; then echo "not signed off:$$failed"; exit 1; fi; \
	echo "signed off: $(LEVELS) and the own checks"

FORCE:
