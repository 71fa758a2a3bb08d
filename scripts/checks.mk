BUILD ?= build
CHECKS_OUT ?= $(BUILD)/own-checks
SIGNOFF_OUT ?= $(BUILD)/signoff
SLVT_SHARE_MAX ?= 32
IR_DROP_MAX ?= 3
FLAT_OUT ?= $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
SCAN_TIMEOUT ?= 600
OWN_LEVELS := hpcd_slice hpcd_xbar hpcd_top
OWN_CHECKS := ingress reset crossing ring bus correction fourstate slvt ir floorplan scan flat survivors

# the top's RTL, the SRAM model and the clock gate model, as the sign-off bench builds them
bench_sources := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  rtl/macros/fakeregfile_128x64.sv tests/models/ICGx1_ASAP7_75t_R.sv tests/models/AND2x2_ASAP7_75t_R.sv \
  tests/models/TIEHIx1_ASAP7_75t_R.sv tests/models/TIELOx1_ASAP7_75t_R.sv

.PHONY: own-checks $(addprefix own-,$(OWN_CHECKS))

# register ring cases at the top's ports, by a bench of their own: long read runs, and
# counter copies across a core reset
.PHONY: own-ring

own-ring:
	@sh tools/ring.sh hpcd_ring_bench $(CHECKS_OUT)/ring $(bench_sources) tests/ring_bench.sv

# held data of both crossings changes only at an edge that flips its toggle, proved by
# induction on the crossing from any start and under any inputs and resets
.PHONY: own-crossing

own-crossing:
	@rm -rf $(CHECKS_OUT)/crossing; mkdir -p $(CHECKS_OUT); \
	timeout 300 sby -f -d $(CHECKS_OUT)/crossing tests/crossing_held.sby > $(CHECKS_OUT)/crossing_proof.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(CHECKS_OUT)/crossing_proof.log; then \
	  echo "PASS crossing held data: changes only with its toggle, in both directions (k-induction)"; \
	else grep -E 'failed assertion|summary|ERROR' $(CHECKS_OUT)/crossing_proof.log | head -8; \
	  echo "FAIL crossing held data: exit status $$status, see $(CHECKS_OUT)/crossing_proof.log"; exit 1; fi

# bus stations, counted in cycles by a bench of their own
$(CHECKS_OUT)/bus/obj/bus_bench: $(bench_sources) tests/bus_bench.sv
	rm -rf $(CHECKS_OUT)/bus
	mkdir -p $(CHECKS_OUT)/bus
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 8 \
	  --top-module hpcd_bus_bench -Mdir $(CHECKS_OUT)/bus/obj -o bus_bench $^ \
	  > $(CHECKS_OUT)/bus/build.log 2>&1 \
	  || { tail -20 $(CHECKS_OUT)/bus/build.log; echo "FAIL bus bench: the bench did not build"; exit 1; }

own-bus: $(CHECKS_OUT)/bus/obj/bus_bench
	@timeout 300 $< > $(CHECKS_OUT)/bus/run.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|ingress|egress|correction)' $(CHECKS_OUT)/bus/run.log; \
	if [ $$status -ne 0 ] || ! tail -5 $(CHECKS_OUT)/bus/run.log | grep -q '^PASS bus bench'; then \
	  tail -3 $(CHECKS_OUT)/bus/run.log; echo "FAIL bus bench: exit status $$status"; exit 1; fi

# tables of the bus plan, from the routed netlists, layouts and abstracts of every level
BUS_PLAN_TABLES ?= doc/bus_plan_tables.rst

.PHONY: bus-plan

bus-plan:
	@python3 scripts/bus_plan.py --build $(BUILD) --tech-lef $(call settings,hpcd_top,TECH_LEF) --out $(BUS_PLAN_TABLES)

# release 1.3's ingress (tests/cases) against the present one, proved equal at every output in
# every cycle once four edges have filled the stations
.PHONY: own-ingress

own-ingress:
	@rm -rf $(CHECKS_OUT)/ingress; mkdir -p $(CHECKS_OUT); \
	timeout 900 sby -f -d $(CHECKS_OUT)/ingress tests/ingress_proof.sby > $(CHECKS_OUT)/ingress.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(CHECKS_OUT)/ingress.log; then \
	  echo "PASS ingress equivalence: every output equals release 1.3's in every cycle (k-induction)"; \
	else grep -E 'Assert failed|summary|ERROR' $(CHECKS_OUT)/ingress.log | head -8; \
	  echo "FAIL ingress equivalence: exit status $$status, see $(CHECKS_OUT)/ingress.log"; exit 1; fi

# sample frames of the correction study, each from reset, against the window model
CORRECTION_CASES ?= tests/cases/correction.hex

.PHONY: own-correction

own-correction:
	@sh tools/correction.sh hpcd_correction_bench $(CHECKS_OUT)/correction $(CORRECTION_CASES) \
	  $(bench_sources) tests/correction_bench.sv

# no control output unknown after reset, in a four-state simulation from an all-X start
own-fourstate:
	@sh tools/fourstate.sh hpcd_fourstate_bench $(CHECKS_OUT)/fourstate $(bench_sources) tests/fourstate_bench.sv

# every reset copy equal to the distribution register of release 1.3 from the first clk edge
# on, proved by induction on the reset control alone
.PHONY: own-reset

own-reset:
	@mkdir -p $(CHECKS_OUT); timeout 300 sby -f -d $(CHECKS_OUT)/reset tests/reset_copies.sby > /dev/null 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(CHECKS_OUT)/reset/logfile.txt; then \
	  echo "PASS reset copies: every copy equals ingress_rst_n in every cycle (k-induction)"; \
	else grep -hE 'Assert failed|summary: engine' $(CHECKS_OUT)/reset/logfile.txt 2>/dev/null | cut -c1-200; \
	  echo "FAIL reset copies: the proof ended with status $$status, see $(CHECKS_OUT)/reset/logfile.txt"; exit 1; fi

own-slvt:
	@python3 scripts/check_slvt.py --max $(SLVT_SHARE_MAX) --stage final $(BUILD)

# static IR drop of partition and top together, from each level's whole sign-off run
own-ir:
	@python3 scripts/check_ir_sum.py --max $(IR_DROP_MAX) $(SIGNOFF_OUT)

# the top's feed points, written afresh from the bump map and the grid settings
BUMP_MAP ?= signoff/hpcd_top.power.toml

.PHONY: bump-map check-bump-map

bump-map:
	python3 scripts/bump_map.py --out $(BUMP_MAP)

check-bump-map:
	@mkdir -p $(CHECKS_OUT)
	@python3 scripts/bump_map.py --out $(CHECKS_OUT)/bump_map.toml
	@if ! cmp -s $(CHECKS_OUT)/bump_map.toml $(BUMP_MAP); then \
	  diff $(BUMP_MAP) $(CHECKS_OUT)/bump_map.toml | cut -c1-160 | head -20; \
	  echo "FAIL bump map: $(BUMP_MAP) differs from what scripts/bump_map.py writes"; exit 1; fi
	@echo "PASS bump map: $(BUMP_MAP) as scripts/bump_map.py writes it"

own-floorplan:
	@failed=0; for level in $(OWN_LEVELS); do \
	  if [ ! -f $(BUILD)/$$level/placed.def ]; then echo "MISS  $$level has no placed DEF"; failed=1; \
	  else mkdir -p $(CHECKS_OUT); \
	    python3 scripts/check_floorplan.py $$level $(BUILD)/$$level/placed.def > $(CHECKS_OUT)/floorplan_$$level.txt 2>&1 \
	    || failed=1; grep -v '^ok' $(CHECKS_OUT)/floorplan_$$level.txt; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL floorplan and scan targets"; exit 1; fi; \
	echo "PASS floorplan and scan targets: $(OWN_LEVELS)"

# a pattern through every scan chain of each routed netlist, from an all-X start, after the
# chains have been traced in the netlist and compared with the specification's table
own-scan:
	@failed=; for level in $(OWN_LEVELS); do \
	  out=$(CHECKS_OUT)/scan/$$level; rm -rf $$out; mkdir -p $$out; result=PASS; \
	  python3 scripts/scan_chains.py --build $(BUILD) --out $$out $$level > $$out/chains.log 2>&1 || result=FAIL; \
	  grep -E '^(PASS|FAIL)' $$out/chains.log || { tail -3 $$out/chains.log; result=FAIL; }; \
	  if [ -f $$out/files.f ]; then sh tools/scan_shift.sh $$out $(SCAN_TIMEOUT) || result=FAIL; fi; \
	  [ $$result = PASS ] || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL scan shift:$$failed"; exit 1; fi; \
	echo "PASS scan shift: $(OWN_LEVELS)"

# worst paths of a routed level in both modes, setup at the slow corner and hold at the fast one
.PHONY: $(addprefix paths-,$(OWN_LEVELS))

$(addprefix paths-,$(OWN_LEVELS)): paths-%:
	$(call run_layout,$*,report_paths,PATHS_CORNER=slow,paths_slow)
	$(call run_layout,$*,report_paths,PATHS_CORNER=fast,paths_fast)
	@cat $(BUILD)/$*/paths_slow.txt $(BUILD)/$*/paths_fast.txt

# Flat timing across the partitions, each mode at each corner in a session of its own, the
# four side by side. A session that leaves no PASS or FAIL line fails.
own-flat:
	@rm -f $(FLAT_OUT)/*.txt $(FLAT_OUT)/*.rpt; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  { $(call run_flat_timing,$${mode},$${corner},$(FLAT_OUT)); } & \
	done; done; wait; \
	failed=; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  line=$$(tail -1 $(FLAT_OUT)/$${mode}_$${corner}.txt 2>/dev/null); \
	  case "$$line" in \
	    PASS*) echo "$$line";; \
	    FAIL*) echo "$$line"; failed=1;; \
	    *) tail -5 $(FLAT_OUT)/$${mode}_$${corner}.log; \
	       echo "FAIL flat timing $$mode $$corner: no result, see $(FLAT_OUT)/$${mode}_$${corner}.log"; failed=1;; \
	  esac; \
	done; done; \
	if [ -n "$$failed" ]; then echo "FAIL flat timing: see $(FLAT_OUT)"; exit 1; fi; \
	echo "PASS flat timing: $(FLAT_MODES) at $(FLAT_CORNERS), reports in $(FLAT_OUT)"

# the same sessions on the netlists, parasitics and constraints of a hand-off folder alone
HANDOFF_FLAT_OUT ?= $(BUILD)/handoff-flat

.PHONY: handoff-flat

handoff-flat:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-flat FLAT_VIEWS=$(HANDOFF_OUT) FLAT_OUT=$(HANDOFF_FLAT_OUT)

# Every check runs, whatever the others give, and its last PASS or FAIL line is listed.
own-checks:
	@mkdir -p $(CHECKS_OUT); failed=; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-$$check > $(CHECKS_OUT)/$$check.log 2>&1; \
	  then result=PASS; else result=FAIL; failed="$$failed $$check"; fi; \
	  line=$$(grep -E '^(PASS|FAIL) ' $(CHECKS_OUT)/$$check.log | tail -1); \
	  printf '%-10s %s  %s\n' $$check $$result "$${line:-no result line, see $(CHECKS_OUT)/$$check.log}"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks:$$failed"; exit 1; fi; \
	echo "PASS own checks"

# static IR drop maps of a level from its whole sign-off run, with the largest drop and
# what each layer carries; the pictures go to doc/
IR_MAP_LEVEL ?= hpcd_top
IR_SUPPLY ?= 0.7

.PHONY: ir-map

ir-map:
	@mkdir -p $(CHECKS_OUT); for net in VDD VSS; do \
	  klayout -zz -rd net=$$net -rd voltage=$(SIGNOFF_OUT)/$(IR_MAP_LEVEL)/ir/$$net.voltage.csv \
	    -rd current=$(SIGNOFF_OUT)/$(IR_MAP_LEVEL)/ir/$$net.current.csv -rd def_file=$(BUILD)/$(IR_MAP_LEVEL)/final.def \
	    -rd lef_files="$(wildcard $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/$(partition).lef))" \
	    -rd supply=$(IR_SUPPLY) -rd zoom=3 -rd output=doc/ir_$(IR_MAP_LEVEL)_$$net.png -r scripts/ir_map.py \
	    > $(CHECKS_OUT)/ir_map_$$net.txt 2>&1; status=$$?; cat $(CHECKS_OUT)/ir_map_$$net.txt; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS ir map' $(CHECKS_OUT)/ir_map_$$net.txt; then exit 1; fi; \
	done

# survivors of the top's mutant check, each in a scratch copy of the RTL through every bench
# run and a proof from reset in the module that holds it
SURVIVORS ?= tests/cases/top_survivors.toml

.PHONY: own-survivors

own-survivors:
	@python3 scripts/check_survivors.py --list $(SURVIVORS) --out $(CHECKS_OUT)/survivors

# power and timing baselines, from every level's whole sign-off run and routed layout
BASELINE_OUT ?= $(BUILD)/baseline

.PHONY: power-baseline timing-baseline

baseline_paths = TIMING_PATHS=$(abspath $(BASELINE_OUT))/paths/$(1).list TIMING_REPORT=$(abspath $(BASELINE_OUT))/paths/$(1).paths.rpt

# POWER_BEFORE is an earlier baseline's record, which the new one is compared with unit by unit
POWER_BEFORE ?= runs/r15-power-baseline.rst

power-baseline:
	@mkdir -p $(BASELINE_OUT)
	python3 scripts/power_baseline.py --signoff $(SIGNOFF_OUT) --build $(BUILD) --gates --out $(BASELINE_OUT)/power.rst
	python3 scripts/power_compare.py $(POWER_BEFORE) $(BASELINE_OUT)/power.rst --names before after \
	  --out $(BASELINE_OUT)/power_compare.rst

timing-baseline:
	@rm -rf $(BASELINE_OUT)/paths $(BASELINE_OUT)/flat; mkdir -p $(BASELINE_OUT)/paths
	python3 scripts/timing_baseline.py --signoff $(SIGNOFF_OUT) --lists $(BASELINE_OUT)/paths
	$(call run_layout,hpcd_slice,timing_baseline,$(call baseline_paths,hpcd_slice))
	$(call run_layout,hpcd_xbar,timing_baseline,$(call baseline_paths,hpcd_xbar))
	$(call run_layout,hpcd_top,timing_baseline,$(call baseline_paths,hpcd_top))
	$(call run_layout,hpcd_top,timing_baseline,TIMING_FLAT=1 TIMING_CROSSING_COUNT=10 \
	  TIMING_REPORT=$(abspath $(BASELINE_OUT))/paths/flat.paths.rpt,timing_baseline_flat)
	$(MAKE) --no-print-directory own-flat FLAT_MODES=func FLAT_CORNERS=slow FLAT_OUT=$(BASELINE_OUT)/flat
	python3 scripts/timing_baseline.py --signoff $(SIGNOFF_OUT) --paths $(BASELINE_OUT)/paths \
	  --flat $(BASELINE_OUT)/flat --out $(BASELINE_OUT)/timing.rst

# power and IR drop of every level at the nominal grade, from each level's power and IR checks
# alone in a folder of its own. The top counts each partition at the power of its whole run
# under $(SIGNOFF_OUT), which its levels check must find, so its figures hold the partitions at
# the new grade.
POWER_NOMINAL_OUT ?= $(BUILD)/power-nominal
NOMINAL_PERIOD_NS := 0.941
NOMINAL_PERIOD_PS := 941
nominal_workload = $(shell sed -n 's/^power_workload = "\(.*\)"/\1/p' signoff/hpcd_top.toml) +period_ns=$(NOMINAL_PERIOD_NS)

.PHONY: power-nominal

power-nominal:
	@mkdir -p $(POWER_NOMINAL_OUT); failed=; \
	for level in $(PARTITIONS) hpcd_top; do \
	  checks=power,ir; if [ $$level = hpcd_top ]; then checks=power,ir,levels; fi; \
	  signoff run -j 4 signoff/$$level.toml --only $$checks -D core_period=$(NOMINAL_PERIOD_PS) \
	    -D "power_workload=$(nominal_workload)" --out $(POWER_NOMINAL_OUT)/$$level > $(POWER_NOMINAL_OUT)/$$level.log 2>&1; \
	  line=$$(grep -E '^figures:' $(POWER_NOMINAL_OUT)/$$level.log | tail -1); \
	  if grep -q '^PASS  power' $(POWER_NOMINAL_OUT)/$$level.log && grep -q '^PASS  ir' $(POWER_NOMINAL_OUT)/$$level.log; \
	  then echo "$$level at $(NOMINAL_PERIOD_NS) ns: $$line"; \
	  else tail -5 $(POWER_NOMINAL_OUT)/$$level.log; failed="$$failed $$level"; fi; \
	done; \
	python3 scripts/check_ir_sum.py --max $(IR_DROP_MAX) $(POWER_NOMINAL_OUT) || failed="$$failed ir-sum"; \
	if [ -n "$$failed" ]; then echo "FAIL power and IR at the nominal grade:$$failed"; exit 1; fi; \
	echo "PASS power and IR at the nominal grade: runs in $(POWER_NOMINAL_OUT)"
