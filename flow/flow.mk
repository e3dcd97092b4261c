# Layout stages of umq_filter. The router command (PNR) comes from the tool
# settings. Each stage is redone when the content of its inputs changes, which
# its signature file records.

FLOW_DESIGN ?= umq_filter
FLOW_BUILD ?= build/$(FLOW_DESIGN)
FLOW_NETLIST ?= build/$(FLOW_DESIGN)/synth/$(FLOW_DESIGN).v
FLOW_SDC ?= constraints/$(FLOW_DESIGN).func.sdc
FLOW_THREADS ?= $(or $(PNR_THREADS),4)
OPENROAD ?= openroad
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

export FLOW_DESIGN FLOW_BUILD FLOW_NETLIST FLOW_SDC FLOW_THREADS

FLOW_LIBRARY := $(sort $(wildcard flow/lib/*.tcl)) flow/stage/common.tcl \
  flow/$(FLOW_DESIGN)/setup.tcl
FLOW_SIGNATURE = SIGNATURE_EXTRA='$(PNR) $(FLOW_THREADS)' scripts/signature

# $(call flow_run,STAGE) runs flow/stage/STAGE.tcl and keeps its log. The
# target is removed first and must be written again, so that a script that
# stops early never leaves an old database in place.
define flow_run
	@test -n '$(PNR)' || { echo 'flow.mk: PNR is not set'; exit 1; }
	@mkdir -p $(FLOW_BUILD)/$(1)
	@rm -f $@
	@echo '$(1): log in $(FLOW_BUILD)/$(1)/$(1).log'
	@$(PNR) flow/stage/$(1).tcl > $(FLOW_BUILD)/$(1)/$(1).log 2>&1 \
	  && test -f $@ || { tail -n 40 $(FLOW_BUILD)/$(1)/$(1).log; rm -f $@; exit 1; }
endef

.PHONY: floorplan place cts route finish eco check-floorplan layout-picture flow-inputs

flow-inputs:

# floorplan
$(FLOW_BUILD)/floorplan/inputs.md5: $(FLOW_NETLIST) flow-inputs
	@$(FLOW_SIGNATURE) $@ $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_LIBRARY) \
	  flow/stage/floorplan.tcl flow/$(FLOW_DESIGN)/floorplan.tcl flow/$(FLOW_DESIGN)/pdn.tcl

$(FLOW_BUILD)/floorplan/1_floorplan.odb: $(FLOW_BUILD)/floorplan/inputs.md5
	$(call flow_run,floorplan)

floorplan: $(FLOW_BUILD)/floorplan/1_floorplan.odb

# placement, scan stitch included
$(FLOW_BUILD)/place/inputs.md5: $(FLOW_BUILD)/floorplan/1_floorplan.odb flow-inputs
	@$(FLOW_SIGNATURE) $@ $(FLOW_BUILD)/floorplan/1_floorplan.odb $(FLOW_SDC) \
	  $(FLOW_LIBRARY) flow/stage/place.tcl

$(FLOW_BUILD)/place/2_place.odb: $(FLOW_BUILD)/place/inputs.md5
	$(call flow_run,place)

place: $(FLOW_BUILD)/place/2_place.odb

# clock tree
$(FLOW_BUILD)/cts/inputs.md5: $(FLOW_BUILD)/place/2_place.odb flow-inputs
	@$(FLOW_SIGNATURE) $@ $(FLOW_BUILD)/place/2_place.odb $(FLOW_SDC) \
	  $(FLOW_LIBRARY) flow/stage/cts.tcl flow/$(FLOW_DESIGN)/clock.tcl

$(FLOW_BUILD)/cts/3_cts.odb: $(FLOW_BUILD)/cts/inputs.md5
	$(call flow_run,cts)

cts: $(FLOW_BUILD)/cts/3_cts.odb

# routing
$(FLOW_BUILD)/route/inputs.md5: $(FLOW_BUILD)/cts/3_cts.odb flow-inputs
	@$(FLOW_SIGNATURE) $@ $(FLOW_BUILD)/cts/3_cts.odb $(FLOW_SDC) \
	  $(FLOW_LIBRARY) flow/stage/route.tcl

$(FLOW_BUILD)/route/4_route.odb: $(FLOW_BUILD)/route/inputs.md5
	$(call flow_run,route)

route: $(FLOW_BUILD)/route/4_route.odb

# fill, final views and the GDS merge
$(FLOW_BUILD)/finish/inputs.md5: $(FLOW_BUILD)/route/4_route.odb flow-inputs
	@$(FLOW_SIGNATURE) $@ $(FLOW_BUILD)/route/4_route.odb $(FLOW_SDC) \
	  $(FLOW_LIBRARY) flow/stage/finish.tcl flow/gds_merge.py

$(FLOW_BUILD)/finish/5_finish.odb: $(FLOW_BUILD)/finish/inputs.md5
	$(call flow_run,finish)
	$(LAYOUT_PYTHON) flow/gds_merge.py $(FLOW_BUILD)/finish/$(FLOW_DESIGN).def \
	  $(FLOW_BUILD)/finish/$(FLOW_DESIGN).gds

finish: $(FLOW_BUILD)/finish/5_finish.odb

# ECO on the finished database
$(FLOW_BUILD)/eco/inputs.md5: $(FLOW_BUILD)/finish/5_finish.odb flow-inputs
	@$(FLOW_SIGNATURE) $@ $(FLOW_BUILD)/finish/5_finish.odb $(FLOW_SDC) \
	  $(FLOW_LIBRARY) flow/stage/eco.tcl flow/$(FLOW_DESIGN)/eco.tcl flow/gds_merge.py

$(FLOW_BUILD)/eco/6_eco.odb: $(FLOW_BUILD)/eco/inputs.md5
	$(call flow_run,eco)
	$(LAYOUT_PYTHON) flow/gds_merge.py $(FLOW_BUILD)/eco/$(FLOW_DESIGN).def \
	  $(FLOW_BUILD)/eco/$(FLOW_DESIGN).gds

eco: $(FLOW_BUILD)/eco/6_eco.odb

# floorplan and scan rules on the placed design
check-floorplan: $(FLOW_BUILD)/place/2_place.odb
	$(OPENROAD) -exit -no_splash checks/floorplan_rules.tcl

layout-picture: $(FLOW_BUILD)/place/2_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl
