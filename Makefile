# rdoq: ASAP7 flat macro, RTL to placement
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
include flow/config.mk

export BUILD ?= build/rdoq
export DESIGN_JSON ?= design.json
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# Yosys's abc can hang on a long TMPDIR.
export TMPDIR = /tmp
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
KIT = flow/kit.tcl flow/config.mk

.PHONY: all synth floorplan taps pdn scan place sources model-tests early check-floorplan ci clean-flow

all: place

# Stages, each restarting from the checkpoint before it
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: flow/synth.tcl flow/config.mk $(DESIGN_JSON) $(RTL)
	mkdir -p $(BUILD)/logs
	yosys -q -l $(BUILD)/logs/synth.log -c flow/synth.tcl

floorplan: $(BUILD)/1_floorplan.odb
$(BUILD)/1_floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl constraints/func.sdc $(KIT)
	$(OPENROAD) -log $(BUILD)/logs/floorplan.log flow/floorplan.tcl

taps: $(BUILD)/2_taps.odb
$(BUILD)/2_taps.odb: $(BUILD)/1_floorplan.odb flow/taps.tcl $(KIT)
	$(OPENROAD) -log $(BUILD)/logs/taps.log flow/taps.tcl

pdn: $(BUILD)/3_pdn.odb
$(BUILD)/3_pdn.odb: $(BUILD)/2_taps.odb flow/pdn.tcl $(KIT)
	$(OPENROAD) -log $(BUILD)/logs/pdn.log flow/pdn.tcl

scan: $(BUILD)/4_scan.odb
$(BUILD)/4_scan.odb: $(BUILD)/3_pdn.odb flow/scan.tcl $(KIT)
	$(OPENROAD) -log $(BUILD)/logs/scan.log flow/scan.tcl

place: $(BUILD)/5_place.odb
$(BUILD)/5_place.odb: $(BUILD)/4_scan.odb flow/place.tcl constraints/func.sdc $(KIT)
	$(OPENROAD) -log $(BUILD)/logs/place.log flow/place.tcl

# Checks
# Mutants join the source checks once the bench passes:
#   make ci SIGNOFF_SOURCES=lock,design,bench,mutants
SIGNOFF_SOURCES ?= lock,design,bench

sources:
	signoff run signoff/rdoq.toml --only $(SIGNOFF_SOURCES) --out $(BUILD)/signoff-sources

model-tests:
	python3 -m pytest -q tests/test_model.py

early: $(BUILD)/5_place.odb
	signoff run signoff/rdoq.toml --early $(BUILD)/5_place.odb --out $(BUILD)/signoff-early

check-floorplan: $(BUILD)/5_place.odb
	openroad -python -no_init -no_splash -exit scripts/check_floorplan.py $(BUILD) --map $(BUILD)/reports/density.txt

ci: sources model-tests place early check-floorplan

clean-flow:
	rm -rf $(BUILD)
