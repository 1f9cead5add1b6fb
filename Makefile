# rdoq: ASAP7 flat macro, RTL to placement
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
include flow/config.mk

export BUILD ?= build/rdoq
export DESIGN_JSON ?= design.json
# Synthesis reads the design's top, its RTL files and include folders, and
# nothing else of design.json. The include folders' files count as RTL.
SYNTH_KEYS = top files inc
RTL := $(shell python3 -c 'import glob, json; design = json.load(open("$(DESIGN_JSON)")); \
  print(" ".join(design["files"] + sorted(path for folder in design["inc"] for path in glob.glob(folder + "/*"))))')

# Yosys's abc can hang on a long TMPDIR.
export TMPDIR = /tmp
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
KIT = flow/kit.tcl flow/config.mk

.PHONY: all synth floorplan taps pdn scan global place picture sources model-tests unit-tests early check-floorplan ci clean-flow

all: place

# Stages, each restarting from the checkpoint before it
# A stage runs again when the content of its inputs changes, as the later
# stages of flow/backend.mk do. Its .inputs file is rewritten only when the
# digest changes, and .done keeps the digest that the database was built
# from.
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
taps: $(BUILD)/2_taps.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
global: $(BUILD)/5_1_global.odb
place: $(BUILD)/5_place.odb

# make -n computes a digest too, once its files exist, so that a dry run
# lists only the stages that would run.
front_digest = $(if $(filter-out $(wildcard $(1)),$(1)),,+)$(call digest,$(1))

# A database that exists and was built from the same digest is only touched.
# A stage that fails has its database removed, because the scripts save it
# before their reports and an error after the save would leave it current.
# $(call front_stage,SCRIPT,LOG)
define front_stage
	@if cmp -s $< $(basename $@).done && [ -f $@ ]; then touch $@; else \
	  mkdir -p $(BUILD)/logs && \
	  echo "$(OPENROAD) -log $(BUILD)/logs/$(2).log flow/$(1).tcl" && \
	  { $(OPENROAD) -log $(BUILD)/logs/$(2).log flow/$(1).tcl || { rm -f $@; exit 1; }; } && \
	  cp $< $(basename $@).done; fi
endef

# Synthesis reads its own copy of design.json with only SYNTH_KEYS, sorted,
# so that a change to the testbench entries leaves the digest as it is.
$(BUILD)/synth.inputs: FORCE
	+@mkdir -p $(@D)
	+@python3 -c 'import json, sys; design = json.load(open("$(DESIGN_JSON)")); \
	  json.dump({key: design[key] for key in sys.argv[1:]}, sys.stdout, indent=1, sort_keys=True)' \
	  $(SYNTH_KEYS) > $(BUILD)/synth_design.json
	$(call front_digest,$(BUILD)/synth_design.json $(RTL) flow/synth.tcl flow/config.mk)
$(BUILD)/synth.v: $(BUILD)/synth.inputs
	@if cmp -s $< $(BUILD)/synth.done && [ -f $@ ]; then touch $@; else \
	  mkdir -p $(BUILD)/logs && \
	  echo "yosys -q -l $(BUILD)/logs/synth.log -c flow/synth.tcl" && \
	  { DESIGN_JSON=$(BUILD)/synth_design.json yosys -q -l $(BUILD)/logs/synth.log -c flow/synth.tcl \
	    || { rm -f $@; exit 1; }; } && \
	  cp $< $(BUILD)/synth.done; fi

$(BUILD)/1_floorplan.inputs: $(BUILD)/synth.v FORCE
	$(call front_digest,$(BUILD)/synth.v flow/floorplan.tcl constraints/func.sdc $(KIT))
$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.inputs
	$(call front_stage,floorplan,floorplan)

$(BUILD)/2_taps.inputs: $(BUILD)/1_floorplan.odb FORCE
	$(call front_digest,$(BUILD)/1_floorplan.odb flow/taps.tcl $(KIT))
$(BUILD)/2_taps.odb: $(BUILD)/2_taps.inputs
	$(call front_stage,taps,taps)

$(BUILD)/3_pdn.inputs: $(BUILD)/2_taps.odb FORCE
	$(call front_digest,$(BUILD)/2_taps.odb flow/pdn.tcl $(KIT))
$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.inputs
	$(call front_stage,pdn,pdn)

$(BUILD)/4_scan.inputs: $(BUILD)/3_pdn.odb FORCE
	$(call front_digest,$(BUILD)/3_pdn.odb flow/scan.tcl $(KIT))
$(BUILD)/4_scan.odb: $(BUILD)/4_scan.inputs
	$(call front_stage,scan,scan)

$(BUILD)/5_1_global.inputs: $(BUILD)/4_scan.odb FORCE
	$(call front_digest,$(BUILD)/4_scan.odb flow/global_place.tcl constraints/func.sdc $(KIT))
$(BUILD)/5_1_global.odb: $(BUILD)/5_1_global.inputs
	$(call front_stage,global_place,global_place)

$(BUILD)/5_place.inputs: $(BUILD)/5_1_global.odb FORCE
	$(call front_digest,$(BUILD)/5_1_global.odb flow/place.tcl constraints/func.sdc $(KIT))
$(BUILD)/5_place.odb: $(BUILD)/5_place.inputs
	$(call front_stage,place,place)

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

# Placed picture for runs/, with units coloured and their spread in x printed
PICTURE_DB ?= $(BUILD)/5_place.odb
picture: $(PICTURE_DB)
	klayout -zz -r scripts/layout_png.py -rd odb=$(PICTURE_DB) -rd png=runs/place.png

# The flow goes first, so that make -j2 runs the other checks beside it.
ci: early check-floorplan sources model-tests unit-tests four-state

clean-flow:
	rm -rf $(BUILD)

include flow/backend.mk
include scripts/checks.mk
