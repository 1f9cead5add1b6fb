# rdoq layout flow from the placed database to GDS and the hand-off views

# The thread count is pinned, so that repair and routing give the same
# result on any machine. The detailed router gets more threads, since it
# takes most of the flow's time.
BACKEND_THREADS = 8
ROUTE_THREADS = 14
BACKEND_OPENROAD = openroad -no_init -no_splash -exit -threads
BACKEND_TCL = flow/backend.tcl flow/kit.tcl flow/config.mk constraints/func.sdc

.PHONY: cts grt route eco finish views signoff FORCE

cts: $(BUILD)/6_cts.done
grt: $(BUILD)/7_1_grt.done
route: $(BUILD)/7_route.done
eco: $(BUILD)/8_eco.done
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

# ECO=0 finishes the routed database as it stands, without the ECO stage,
# for a first look at the GDS and the sign-off checks of a fresh route.
ECO ?= 1
ifeq ($(ECO),0)
FINISH_FROM = 7_route
else
FINISH_FROM = 8_eco
endif

$(BUILD)/final.inputs: $(BUILD)/$(FINISH_FROM).done FORCE
	$(call digest,$(BUILD)/$(FINISH_FROM).odb flow/finish.tcl flow/rvt.tcl flow/stream.py flow/kit.tcl flow/config.mk)
$(BUILD)/final.done: $(BUILD)/final.inputs
	$(call stage,finish,finish,FINISH_FROM=$(FINISH_FROM))

# Hand-off views: abstract, netlist, parasitics and constraints first, then
# the Liberty of each corner in a session of its own
$(BUILD)/views/common.inputs: $(BUILD)/final.done FORCE
	$(call digest,$(BUILD)/final.odb flow/views.tcl flow/rvt.tcl $(BACKEND_TCL))
$(BUILD)/views/common.done: $(BUILD)/views/common.inputs
	$(call stage,views,views_common,VIEW=common)

$(BUILD)/views/%.inputs: $(BUILD)/views/common.done FORCE
	$(call digest,$(BUILD)/final.odb $(BUILD)/views/rdoq.spef flow/views.tcl flow/rvt.tcl $(BACKEND_TCL))
$(BUILD)/views/%.done: $(BUILD)/views/%.inputs
	$(call stage,views,views_$*,VIEW=$*)

$(BUILD)/views/views.done: $(BUILD)/views/common.done $(BUILD)/views/ss.done $(BUILD)/views/ff.done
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

.PRECIOUS: $(BUILD)/views/%.inputs $(BUILD)/views/%.done
FORCE:
