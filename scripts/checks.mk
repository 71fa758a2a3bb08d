BUILD ?= build
CHECKS_OUT ?= $(BUILD)/own-checks
SIGNOFF_OUT ?= $(BUILD)/signoff
SLVT_SHARE_MAX ?= 32
IR_DROP_MAX ?= 3
OWN_LEVELS := hpcd_slice hpcd_xbar hpcd_top
OWN_CHECKS := bus fourstate slvt ir floorplan

# the top's RTL, the SRAM model and the clock gate model, as the sign-off bench builds them
bench_sources := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  rtl/macros/fakeregfile_128x64.sv tests/models/ICGx1_ASAP7_75t_R.sv

.PHONY: own-checks $(addprefix own-,$(OWN_CHECKS))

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

# no control output unknown after reset, in a four-state simulation from an all-X start
own-fourstate:
	@sh tools/fourstate.sh hpcd_fourstate_bench $(CHECKS_OUT)/fourstate $(bench_sources) tests/fourstate_bench.sv

own-slvt:
	@python3 scripts/check_slvt.py --max $(SLVT_SHARE_MAX) $(BUILD)

# static IR drop of partition and top together, from each level's whole sign-off run
own-ir:
	@python3 scripts/check_ir_sum.py --max $(IR_DROP_MAX) $(SIGNOFF_OUT)

own-floorplan:
	@failed=0; for level in $(OWN_LEVELS); do \
	  if [ ! -f $(BUILD)/$$level/placed.def ]; then echo "MISS  $$level has no placed DEF"; failed=1; \
	  else mkdir -p $(CHECKS_OUT); \
	    python3 scripts/check_floorplan.py $$level $(BUILD)/$$level/placed.def > $(CHECKS_OUT)/floorplan_$$level.txt 2>&1 \
	    || failed=1; grep -v '^ok' $(CHECKS_OUT)/floorplan_$$level.txt; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL floorplan and scan targets"; exit 1; fi; \
	echo "PASS floorplan and scan targets: $(OWN_LEVELS)"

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
