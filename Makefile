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

all: $(foreach level,$(PARTITIONS),place-$(level)) synth-hpcd_top

include tools/tools.mk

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

define level_rules
.PHONY: synth-$(1) place-$(1) check-$(1) equiv-$(1)

synth-$(1): $(BUILD)/$(1)/synth.v

$(BUILD)/$(1)/synth.inputs: FORCE
	@$$(call stamp,$$@,$$(call rtl_files,$(1)) $$(call settings,$(1),MACRO_LIB_FILES) constraints/$(1).sdc flow/$(1).cfg flow/asap7.tcl tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	$$(call run_synthesis,$(1))
endef

define partition_rules
place-$(1): $(BUILD)/$(1)/placed.def

$(BUILD)/$(1)/floorplan.inputs: $(BUILD)/$(1)/synth.v FORCE
	@$$(call stamp,$$@,$$< flow/floorplan.tcl $(LAYOUT_SCRIPTS) flow/$(1).cfg constraints/$(1).sdc,$(LAYOUT_VERSION))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.inputs
	$$(call run_layout,$(1),floorplan)

$(BUILD)/$(1)/scan_swap.inputs: $(BUILD)/$(1)/floorplan.odb FORCE
	@$$(call stamp,$$@,$$< flow/scan_swap.tcl $(LAYOUT_SCRIPTS) flow/$(1).cfg,$(LAYOUT_VERSION))

$(BUILD)/$(1)/scan_swap.odb: $(BUILD)/$(1)/scan_swap.inputs
	$$(call run_layout,$(1),scan_swap)

$(BUILD)/$(1)/pdn.inputs: $(BUILD)/$(1)/scan_swap.odb FORCE
	@$$(call stamp,$$@,$$< flow/pdn.tcl $(LAYOUT_SCRIPTS) flow/$(1).cfg,$(LAYOUT_VERSION))

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.inputs
	$$(call run_layout,$(1),pdn)

$(BUILD)/$(1)/place_initial.inputs: $(BUILD)/$(1)/pdn.odb FORCE
	@$$(call stamp,$$@,$$< flow/place.tcl $(LAYOUT_SCRIPTS) flow/$(1).cfg constraints/$(1).sdc,$(LAYOUT_VERSION))

$(BUILD)/$(1)/place_initial.odb: $(BUILD)/$(1)/place_initial.inputs
	$$(call run_layout,$(1),place,PLACE_PASS=initial)

$(BUILD)/$(1)/scan_stitch.inputs: $(BUILD)/$(1)/place_initial.odb FORCE
	@$$(call stamp,$$@,$$< flow/scan_stitch.tcl $(LAYOUT_SCRIPTS) flow/$(1).cfg,$(LAYOUT_VERSION))

$(BUILD)/$(1)/scan_stitch.odb: $(BUILD)/$(1)/scan_stitch.inputs
	$$(call run_layout,$(1),scan_stitch)

$(BUILD)/$(1)/place.inputs: $(BUILD)/$(1)/scan_stitch.odb FORCE
	@$$(call stamp,$$@,$$< flow/place.tcl $(LAYOUT_SCRIPTS) flow/$(1).cfg constraints/$(1).sdc,$(LAYOUT_VERSION))

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/place.inputs
	$$(call run_layout,$(1),place,PLACE_PASS=final)

check-$(1): $(BUILD)/$(1)/placed.def
	python3 scripts/check_floorplan.py $(1) $(BUILD)/$(1)/placed.def

$(BUILD)/$(1)/equiv.inputs: $(BUILD)/$(1)/placed.def FORCE
	@$$(call stamp,$$@,$(BUILD)/$(1)/place.odb $(BUILD)/$(1)/synth.v $$(call rtl_files,$(1)) tools/equivalence.yaml tools/equiv_netlist.tcl tools/tools.mk,$(EQUIV_VERSION))

$(BUILD)/$(1)/equiv.pass: $(BUILD)/$(1)/equiv.inputs
	$$(call run_equivalence,$(1))
	touch $$@

equiv-$(1): $(BUILD)/$(1)/equiv.pass
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level))))

# The top is placed round the partitions' abstracts, which come from their routed layouts.
place-hpcd_top check-hpcd_top equiv-hpcd_top:
	@echo "make $@: the top is laid out from the partitions' routed abstracts, and routing is not in the flow yet" >&2
	@exit 1

ci-flow: check-hpcd_slice equiv-hpcd_slice

# checks on every landing: model, sign-off of sources and bench, the slice's
# flow through global placement, and the constraints of every level
QUICK_CHECKS := lock,design,bench,mutants

.PHONY: ci model-test $(foreach level,$(LEVELS),quick-$(level) early-$(level))

ci: model-test $(foreach level,$(LEVELS),quick-$(level)) ci-flow $(foreach level,$(LEVELS),early-$(level))

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

$(foreach level,$(LEVELS),quick-$(level)):
	signoff run signoff/$(patsubst quick-%,%,$@).toml --only $(QUICK_CHECKS) --out $(BUILD)/signoff/$@

early-hpcd_slice: place-hpcd_slice
	signoff run signoff/hpcd_slice.toml --early $(BUILD)/hpcd_slice/placed.def

early-hpcd_xbar: synth-hpcd_xbar
	signoff run signoff/hpcd_xbar.toml --early $(BUILD)/hpcd_xbar/synth.v

early-hpcd_top: synth-hpcd_top
	signoff run signoff/hpcd_top.toml --early $(BUILD)/hpcd_top/synth.v

$(HANDOFF):
	@echo "make $@: the hand-off views come from the routed levels, and routing is not in the flow yet" >&2
	@exit 1

FORCE:
