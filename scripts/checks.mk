# Project checks beside signoff, included by the top-level Makefile
OPENROAD ?= openroad -no_init -no_splash -exit -threads 4
CHECKS_BUILD ?= build/scripts

.PHONY: checks four-state scan-shift measure clock-slew

checks: four-state scan-shift measure clock-slew

four-state:
	python3 scripts/four_state_sim.py --work $(CHECKS_BUILD)/four_state

SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.json
scan-shift: $(BUILD)/final.odb
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECKS_BUILD)/scan_shift

MEASURE_DB ?= $(BUILD)/final.odb
MEASURE_START_DB ?= $(BUILD)/1_floorplan.odb
measure: $(MEASURE_DB) $(MEASURE_START_DB)
	@mkdir -p $(CHECKS_BUILD)
	MEASURE_DB=$(MEASURE_DB) MEASURE_START_DB=$(MEASURE_START_DB) MEASURE_JSON=$(CHECKS_BUILD)/measure.json \
	  $(OPENROAD) -log $(CHECKS_BUILD)/measure.log scripts/measure.tcl \
	  || { echo "FAIL measure: see $(CHECKS_BUILD)/measure.log"; exit 1; }

# Every mode at both corners, one session each. All four run before the verdict.
SLEW_DB ?= $(BUILD)/final.odb
clock-slew: $(SLEW_DB)
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	for mode in func shift; do \
	  for corner in ss ff; do \
	    SLEW_DB=$(SLEW_DB) SLEW_MODE=$$mode SLEW_CORNER=$$corner \
	    SLEW_REPORT=$(CHECKS_BUILD)/clock_slew_$${mode}_$$corner.txt \
	      $(OPENROAD) -log $(CHECKS_BUILD)/clock_slew_$${mode}_$$corner.log scripts/clock_slew.tcl || status=1; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS clock-slew"; else echo "FAIL clock-slew"; fi; \
	exit $$status
