comma := ,
space := $(subst x, ,x)

# versions, which every stamp holds so that a new tool redoes its stages
SYNTH_VERSION := $(shell gatesyn --version)
LAYOUT_VERSION := $(shell laypnr --version)
EQUIV_VERSION := $(shell eqcheck --version)

# Thread counts are pinned, so that a stage repeats its result exactly.
SYNTH_THREADS := 8
LAYOUT_THREADS := 8
EQUIV_THREADS := 8
# Flat timing runs its four sessions side by side.
FLAT_THREADS := 2

# synthesis of level $(1), into folder $(2) from RTL files $(3) where they are given
define run_synthesis
mkdir -p $(or $(2),$(BUILD)/$(1))/logs
DESIGN_NAME=$(1) RESULTS_DIR=$(or $(2),$(BUILD)/$(1)) FLOW_SETTINGS=flow/$(1).cfg \
SDC_FILE=constraints/$(1).sdc RTL_FILES="$(or $(3),$(call rtl_files,$(1)))" SYNTH_THREADS=$(SYNTH_THREADS) \
gatesyn tools/synth.tcl > $(or $(2),$(BUILD)/$(1))/logs/synth.log 2>&1 || { tail -30 $(or $(2),$(BUILD)/$(1))/logs/synth.log; exit 1; }
grep -h "FLOW-040\|PROOF-001" $(or $(2),$(BUILD)/$(1))/logs/synth.log
grep -oE '_ASAP7_75t_(L|R|SL) ' $(or $(2),$(BUILD)/$(1))/synth.v | awk '{ count[$$1]++; total++ } \
  END { share = 100 * count["_ASAP7_75t_SL"] / total; \
  printf "%d cells, SLVT %.1f%%, LVT %.1f%%\n", total, share, 100 * count["_ASAP7_75t_L"] / total; \
  exit share > $(SLVT_SHARE_MAX) }'
endef

# layout script flow/$(2).tcl, or the script $(2) where it ends in .tcl, on level $(1), with
# further variables $(3), logged under the script's name or else $(4)
define run_layout
mkdir -p $(BUILD)/$(1)/logs
DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) FLOW_SETTINGS=flow/$(1).cfg SDC_FILE=constraints/$(1).sdc $(3) \
laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(if $(filter %.tcl,$(2)),$(2),flow/$(2).tcl) \
> $(BUILD)/$(1)/logs/$(or $(4),$(2)).log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/$(or $(4),$(2)).log; exit 1; }
endef

# clock ports of level $(1), one for each clock that has scan chains
clock_ports = $(shell printf 'source flow/asap7.tcl\nsource flow/$(1).cfg\nputs [dict keys $$SCAN_CHAINS]\n' | tclsh)

# Equivalence of the placed netlist of level $(1) with its RTL. The checker refuses inputs
# behind a symbolic link or in its own folder, so it runs in the real build folder with its
# inputs one folder below. Scan is held off and the scan outputs, which the RTL ties low,
# are taken off both sides. With two clocks the checker's control rule is off, so it leaves
# the crossings to the sign-off crossing check.
define run_equivalence
rm -rf $(BUILD)/$(1)/equiv
mkdir -p $(BUILD)/$(1)/equiv/in
gatesyn ref --top $(1) $(foreach box,$(call settings,$(1),BLACKBOXES),--blackbox $(box)) \
  $(foreach lib,$(call settings,$(1),LIB_FILES MACRO_LIB_FILES),--lib $(lib)) \
  --remove-port scan_out --findings $(BUILD)/$(1)/equiv/in/findings.txt \
  -o $(BUILD)/$(1)/equiv/in/ref.v $(call rtl_files,$(1)) > $(BUILD)/$(1)/logs/reference.log 2>&1 \
  || { tail -30 $(BUILD)/$(1)/logs/reference.log; exit 1; }
DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) FLOW_SETTINGS=flow/$(1).cfg \
laypnr -threads $(LAYOUT_THREADS) -no_splash -exit tools/equiv_netlist.tcl > $(BUILD)/$(1)/logs/equiv_netlist.log 2>&1 \
  || { tail -30 $(BUILD)/$(1)/logs/equiv_netlist.log; exit 1; }
cp -r $(BUILD)/$(1)/synth_stages $(BUILD)/$(1)/equiv/in/stages
sed -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
  -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(call settings,$(1),LIB_FILES MACRO_LIB_FILES)))|" \
  -e "s|@CLOCKS@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(call clock_ports,$(1))))|" \
  tools/equivalence.yaml > $(BUILD)/$(1)/equiv/job.yaml
$(if $(word 2,$(call clock_ports,$(1))),echo 'control_rule: off' >> $(BUILD)/$(1)/equiv/job.yaml)
cd $(realpath $(BUILD))/$(1)/equiv && eqcheck --config job.yaml > ../logs/equiv.log 2>&1 \
  || { tail -30 ../logs/equiv.log; exit 1; }
tail -3 $(BUILD)/$(1)/logs/equiv.log
endef

# Flat timing of the top with every partition's routed netlist and parasitics, in mode $(1)
# at corner $(2), reported in folder $(3). FLAT_BUDGET_NS replaces the partitions' port budget,
# and FLAT_VIEWS names a hand-off folder to read in place of the build.
define run_flat_timing
mkdir -p $(3) && DESIGN_NAME=hpcd_top RESULTS_DIR=$(BUILD)/hpcd_top FLOW_SETTINGS=flow/hpcd_top.cfg \
SDC_FILE=constraints/hpcd_top.sdc SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(3)/$(1)_$(2).txt \
FLAT_BUDGET_NS=$(FLAT_BUDGET_NS) FLAT_VIEWS=$(FLAT_VIEWS) laypnr -threads $(FLAT_THREADS) -no_splash -exit flow/flat_timing.tcl \
> $(3)/$(1)_$(2).log 2>&1
endef
