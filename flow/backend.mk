# rdoq layout flow from the placed database to GDS and the hand-off views

# The thread count is pinned, so that repair and routing give the same
# result on any machine. The detailed router gets more threads, since it
# takes most of the flow's time.
BACKEND_THREADS = 8
ROUTE_THREADS = 14
BACKEND_OPENROAD = openroad -no_init -no_splash -exit -threads
BACKEND_TCL = flow/backend.tcl flow/kit.tcl flow/config.mk constraints/func.sdc

.PHONY: cts grt route eco eco-route finish views signoff FORCE

cts: $(BUILD)/6_cts.done
grt: $(BUILD)/7_1_grt.done
route: $(BUILD)/7_route.done
eco: $(BUILD)/8_eco.done
eco-route: $(BUILD)/8_2_eco_route.done
finish: $(BUILD)/final.done
views: $(BUILD)/views/views.done

# Each stage keeps a digest of its inputs (scripts and the database that it
# starts from) and runs again only when that digest changes. Dates alone
# would not do, since a build folder can come back with other dates.
define digest
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage's .done file is a copy of the digest that it was last built from.
# $(call stage,SCRIPT,LOG[,ENVIRONMENT[,THREADS]])
define stage
	@if cmp -s $< $@; then touch $@; else \
	  mkdir -p $(BUILD)/logs && \
	  echo "$(3) $(BACKEND_OPENROAD) $(or $(4),$(BACKEND_THREADS)) -log $(BUILD)/logs/$(2).log flow/$(1).tcl" && \
	  $(3) $(BACKEND_OPENROAD) $(or $(4),$(BACKEND_THREADS)) -log $(BUILD)/logs/$(2).log flow/$(1).tcl && \
	  cp $< $@; fi
endef

$(BUILD)/6_cts.inputs: $(BUILD)/5_place.odb FORCE
	$(call digest,$(BUILD)/5_place.odb flow/cts.tcl $(BACKEND_TCL))
$(BUILD)/6_cts.done: $(BUILD)/6_cts.inputs
	$(call stage,cts,cts)

$(BUILD)/7_1_grt.inputs: $(BUILD)/6_cts.done FORCE
	$(call digest,$(BUILD)/6_cts.odb flow/global_route.tcl $(BACKEND_TCL))
$(BUILD)/7_1_grt.done: $(BUILD)/7_1_grt.inputs
	$(call stage,global_route,global_route)

$(BUILD)/7_route.inputs: $(BUILD)/7_1_grt.done FORCE
	$(call digest,$(BUILD)/7_1_grt.odb flow/route.tcl $(BACKEND_TCL))
$(BUILD)/7_route.done: $(BUILD)/7_route.inputs
	$(call stage,route,route,,$(ROUTE_THREADS))

$(BUILD)/8_eco.inputs: $(BUILD)/7_route.done FORCE
	$(call digest,$(BUILD)/7_route.odb $(BUILD)/7_route.spef flow/eco.tcl flow/eco_apply.tcl flow/rvt.tcl $(BACKEND_TCL))
$(BUILD)/8_eco.done: $(BUILD)/8_eco.inputs
	$(call stage,eco,eco)

# The routed round adds buffers where the swaps left slew, capacitance or
# hold misses, and routes only the nets that it changed. It is not yet part
# of the default path: in run route-9 its detailed route stopped three
# times on DRT-1231 at scan-enable pins that it had not touched, and its
# third start was stopped after 35 minutes. ECO=route selects it.
$(BUILD)/8_2_eco_route.inputs: $(BUILD)/8_eco.done FORCE
	$(call digest,$(BUILD)/8_eco.odb $(BUILD)/7_route.spef flow/eco_route.tcl flow/rvt.tcl $(BACKEND_TCL))
$(BUILD)/8_2_eco_route.done: $(BUILD)/8_2_eco_route.inputs
	$(call stage,eco_route,eco_route,,$(ROUTE_THREADS))

# ECO=0 finishes the routed database as it stands, without the ECO stage,
# for a first look at the GDS and the sign-off checks of a fresh route.
ECO ?= 1
ifeq ($(ECO),0)
FINISH_FROM = 7_route
else ifeq ($(ECO),route)
FINISH_FROM = 8_2_eco_route
else
FINISH_FROM = 8_eco
endif

$(BUILD)/final.inputs: $(BUILD)/$(FINISH_FROM).done FORCE
	$(call digest,$(BUILD)/$(FINISH_FROM).odb flow/finish.tcl flow/rvt.tcl flow/stream.py flow/kit.tcl flow/config.mk)
$(BUILD)/final.done: $(BUILD)/final.inputs
	$(call stage,finish,finish,FINISH_FROM=$(FINISH_FROM))

# Hand-off views: abstract, netlist and parasitics first, then the SDC of
# each mode, the flat port timing of each corner and the early and late
# Liberty of each corner, every one in a session of its own
VIEWS = $(BUILD)/views
VIEW_TCL = flow/views.tcl flow/port_timing.tcl flow/timing_model.tcl flow/model_header.tcl flow/rvt.tcl $(BACKEND_TCL) constraints/shift.sdc

$(VIEWS)/common.inputs: $(BUILD)/final.done FORCE
	$(call digest,$(BUILD)/final.odb $(VIEW_TCL))
$(VIEWS)/common.done: $(VIEWS)/common.inputs
	$(call stage,views,views_common,VIEW=common)

$(VIEWS)/%.inputs: $(VIEWS)/common.done FORCE
	$(call digest,$(BUILD)/final.odb $(VIEWS)/rdoq.spef $(VIEW_TCL))
# The sign-off port driver into each pin's capacitance, in OpenSTA, since
# the pins are loaded by a cell that has no layout
$(VIEWS)/drivers_%.inputs: $(VIEWS)/ports_%.done FORCE
	$(call digest,$(VIEWS)/rdoq_$*_ports.tsv flow/port_drivers.tcl flow/model_header.tcl flow/kit.tcl flow/config.mk constraints/func.sdc)
$(VIEWS)/drivers_%.done: $(VIEWS)/drivers_%.inputs
	@if cmp -s $< $@; then touch $@; else \
	  mkdir -p $(BUILD)/logs && \
	  echo "CORNER=$* sta -no_init -no_splash -exit flow/port_drivers.tcl > $(BUILD)/logs/views_drivers_$*.log" && \
	  CORNER=$* sta -no_init -no_splash -exit flow/port_drivers.tcl > $(BUILD)/logs/views_drivers_$*.log 2>&1 && \
	  cp $< $@; fi

$(VIEWS)/ss.inputs $(VIEWS)/ff.inputs: $(VIEWS)/%.inputs: $(VIEWS)/ports_%.done $(VIEWS)/drivers_%.done FORCE
	$(call digest,$(BUILD)/final.odb $(VIEWS)/rdoq.spef $(VIEWS)/rdoq_$*_ports.tsv $(VIEWS)/rdoq_$*_drivers.tsv $(VIEW_TCL))
$(VIEWS)/%.done: $(VIEWS)/%.inputs
	$(call stage,views,views_$*,VIEW=$*)

# Read-back: each view is read once by the tool that an integrator uses on
# it, and a step runs again when its digest changes, as a stage does. The
# scripts print PASS or FAIL lines, and the full output stays in the log.
# $(call readback,NAME,COMMAND)
READBACK_OPENROAD = openroad -no_init -no_splash -exit -threads 4
READBACK_STA = sta -no_init -no_splash -exit -threads 4
READBACK_PYTHON = $(or $(PYTHON_EXE),python3)
define readback
	@if cmp -s $< $@; then touch $@; else \
	  mkdir -p $(BUILD)/logs; echo "$(2)"; \
	  $(2) > $(BUILD)/logs/readback_$(1).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|MISS|error)' $(BUILD)/logs/readback_$(1).log; \
	  if [ $$status -eq 0 ]; then cp $< $@; else \
	    echo "FAIL views $(1): exit status $$status, see $(BUILD)/logs/readback_$(1).log"; exit 1; fi; fi
endef

MODEL_LIBS = $(foreach corner,ss ff,$(foreach kind,late early,$(VIEWS)/rdoq_$(corner)_$(kind).lib))
$(VIEWS)/readback_abstract.inputs: $(VIEWS)/common.done $(VIEWS)/ss.done $(VIEWS)/ff.done FORCE
	$(call digest,$(VIEWS)/rdoq.lef $(MODEL_LIBS) scripts/views_abstract.tcl flow/kit.tcl flow/config.mk)
$(VIEWS)/readback_abstract.done: $(VIEWS)/readback_abstract.inputs
	$(call readback,abstract,$(READBACK_OPENROAD) scripts/views_abstract.tcl)

$(VIEWS)/readback_gds.inputs: $(BUILD)/final.done $(VIEWS)/common.done FORCE
	$(call digest,$(BUILD)/final.gds $(VIEWS)/rdoq.lef scripts/views_gds.py flow/config.mk)
$(VIEWS)/readback_gds.done: $(VIEWS)/readback_gds.inputs
	$(call readback,gds,$(READBACK_PYTHON) scripts/views_gds.py --gds $(BUILD)/final.gds --lef $(VIEWS)/rdoq.lef \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top rdoq)

$(VIEWS)/readback_parasitics.inputs: $(VIEWS)/common.done FORCE
	$(call digest,$(VIEWS)/rdoq.v $(VIEWS)/rdoq.spef scripts/views_parasitics.tcl flow/kit.tcl flow/rvt.tcl flow/config.mk)
$(VIEWS)/readback_parasitics.done: $(VIEWS)/readback_parasitics.inputs
	$(call readback,parasitics,$(READBACK_STA) scripts/views_parasitics.tcl)

# Every port timed through the models against the flat timing of the final
# layout under the functional constraints. A port where a model shows more
# slack than the layout fails the step.
$(VIEWS)/readback_models_%.inputs: $(VIEWS)/%.done $(VIEWS)/ports_%.done $(VIEWS)/readback_abstract.done FORCE
	$(call digest,$(VIEWS)/rdoq_$*_late.lib $(VIEWS)/rdoq_$*_early.lib $(VIEWS)/rdoq_$*_ports.tsv $(VIEWS)/readback_top.v \
	  scripts/views_models.tcl constraints/func.sdc flow/kit.tcl flow/config.mk)
$(VIEWS)/readback_models_%.done: $(VIEWS)/readback_models_%.inputs
	$(call readback,models_$*,CORNER=$* $(READBACK_STA) scripts/views_models.tcl)

READBACKS = abstract gds parasitics models_ss models_ff
$(VIEWS)/views.done: $(foreach view,common func shift ports_ss ports_ff ss ff,$(VIEWS)/$(view).done) \
                     $(foreach check,$(READBACKS),$(VIEWS)/readback_$(check).done)
	touch $@

# Sign-off from a clean build: every stage again from synthesis, then the
# sign-off command and the project's own checks. Both run, and either failing
# fails the target. SIGNOFF_ARGS passes options such as --record or -j.
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) clean-flow
	$(MAKE) views
	status=0; \
	signoff run signoff/rdoq.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

.PRECIOUS: $(BUILD)/views/%.inputs $(BUILD)/views/%.done $(BUILD)/views/drivers_%.inputs $(BUILD)/views/drivers_%.done \
  $(BUILD)/views/readback_models_%.inputs $(BUILD)/views/readback_models_%.done
FORCE:
