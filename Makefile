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

.PHONY: all synth floorplan taps pdn scan global place sources model-tests unit-tests early check-floorplan ci clean-flow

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

global: $(BUILD)/5_1_global.odb
$(BUILD)/5_1_global.odb: $(BUILD)/4_scan.odb flow/global_place.tcl constraints/func.sdc $(KIT)
	$(OPENROAD) -log $(BUILD)/logs/global_place.log flow/global_place.tcl

place: $(BUILD)/5_place.odb
$(BUILD)/5_place.odb: $(BUILD)/5_1_global.odb flow/place.tcl constraints/func.sdc $(KIT)
	$(OPENROAD) -log $(BUILD)/logs/place.log flow/place.tcl

# Checks
# CI runs the flow through global placement and judges that database.
# PLACED selects the database for early and check-floorplan.
SIGNOFF_SOURCES ?= lock,design,bench,coverage,mutants
PLACED ?= $(BUILD)/5_1_global.odb

sources:
	signoff run signoff/rdoq.toml --only $(SIGNOFF_SOURCES) --out $(BUILD)/signoff-sources

model-tests:
	python3 -m pytest -q tests/test_model.py

unit-tests:
	python3 -m pytest -q tests/unit

early: $(PLACED)
	signoff run signoff/rdoq.toml --early $(PLACED) --out $(BUILD)/signoff-early

check-floorplan: $(PLACED)
	openroad -python -no_init -no_splash -exit scripts/check_floorplan.py $(BUILD) --placed $(PLACED) \
	  --map $(BUILD)/reports/density.txt

# The flow goes first, so that make -j2 runs the other checks beside it.
ci: early check-floorplan sources model-tests unit-tests four-state

clean-flow:
	rm -rf $(BUILD)

include flow/backend.mk
include scripts/checks.mk
