# Narrower revision of umq_filter, an ECO on the base's placed netlist

NARROW_BUILD := build/$(TOP)_narrow
NARROW_NETLIST := $(BUILD)/place/$(TOP).v
NARROW_BASE_DB := $(BUILD)/place/2_place.odb
NARROW_CONFIG := signoff/$(TOP)_narrow.toml
NARROW_HANDOFF := build/handoff/$(TOP)_narrow
NARROW_LIBRARY = $(FLOW_LIBRARY) eco/narrow/setup.tcl
NARROW_ENV = FLOW_BUILD=$(NARROW_BUILD) FLOW_NETLIST=$(NARROW_NETLIST) \
  NARROW_BASE_DB=$(NARROW_BASE_DB) NARROW_BASE_PINS=$(NARROW_BUILD)/floorplan/base_pins.txt

# Sign-off and the pin check read this stage of the narrow layout.
NARROW_FINAL ?= metal

.PHONY: narrow-floorplan narrow-place narrow-cts narrow-route narrow-finish narrow-metal narrow-eco \
  narrow-handoff narrow-pins narrow-checks narrow-signoff narrow-logic

# $(call narrow_run,STAGE,SCRIPT) runs one stage session on the narrow folder.
define narrow_run
	@test -n '$(PNR)' || { echo 'narrow.mk: PNR is not set'; exit 1; }
	@mkdir -p $(NARROW_BUILD)/$(1)
	@rm -f $@
	@echo 'narrow $(1): log in $(NARROW_BUILD)/$(1)/$(1).log'
	@$(NARROW_ENV) $(PNR) $(2) > $(NARROW_BUILD)/$(1)/$(1).log 2>&1 \
	  && test -f $@ || { tail -n 40 $(NARROW_BUILD)/$(1)/$(1).log; rm -f $@; exit 1; }
endef

# The inner make below sets FLOW_BUILD to the narrow folder and must not see
# these two stages a second time.
ifneq ($(FLOW_BUILD),$(NARROW_BUILD))

# floorplan, with the signal pins read from the base database
$(NARROW_BUILD)/floorplan/inputs.md5: $(NARROW_BASE_DB) flow-inputs
	@$(FLOW_SIGNATURE) $@ $(NARROW_NETLIST) $(NARROW_BASE_DB) $(FLOW_SDC) $(NARROW_LIBRARY) \
	  eco/narrow/base_pins.tcl eco/narrow/floorplan.tcl flow/$(TOP)/floorplan.tcl flow/$(TOP)/pdn.tcl

$(NARROW_BUILD)/floorplan/1_floorplan.odb: $(NARROW_BUILD)/floorplan/inputs.md5
	@mkdir -p $(NARROW_BUILD)/floorplan
	@$(NARROW_ENV) $(PNR) eco/narrow/base_pins.tcl > $(NARROW_BUILD)/floorplan/base_pins.log 2>&1 \
	  || { tail -n 20 $(NARROW_BUILD)/floorplan/base_pins.log; exit 1; }
	$(call narrow_run,floorplan,eco/narrow/floorplan.tcl)

narrow-floorplan: $(NARROW_BUILD)/floorplan/1_floorplan.odb

# placement of the frozen netlist, repair buffering and sizing only
$(NARROW_BUILD)/place/inputs.md5: $(NARROW_BUILD)/floorplan/1_floorplan.odb flow-inputs
	@$(FLOW_SIGNATURE) $@ $(NARROW_BUILD)/floorplan/1_floorplan.odb $(FLOW_SDC) \
	  $(NARROW_LIBRARY) eco/narrow/place.tcl

$(NARROW_BUILD)/place/2_place.odb: $(NARROW_BUILD)/place/inputs.md5
	$(call narrow_run,place,eco/narrow/place.tcl)

narrow-place: $(NARROW_BUILD)/place/2_place.odb

endif

# later stages through flow/flow.mk
# Clock tree, routing, finish, ECO round and hand-off are the base's own
# stages, run a second time on the narrow folder. The inner make sources the
# narrow settings in every stage and counts them in its signatures. The narrow
# placement is marked old there, so that it never redoes it with the base's
# placement script.
narrow-cts narrow-route narrow-finish narrow-metal narrow-eco narrow-handoff: $(NARROW_BUILD)/place/2_place.odb
	@FLOW_SETTINGS=eco/narrow/setup.tcl $(MAKE) --no-print-directory $(@:narrow-%=%) \
	  FLOW_BUILD=$(NARROW_BUILD) FLOW_LIBRARY='$(NARROW_LIBRARY)' HANDOFF_DIR=$(NARROW_HANDOFF) \
	  FLOW_LAYOUT_DB=$(NARROW_BUILD)/metal/6_metal.odb \
	  -o $(NARROW_BUILD)/place/2_place.odb

# pins against the signed-off base layout
narrow-pins:
	@$(CHECK_PYTHON) checks/narrow_pins.py $(FINAL_DEF) \
	  $(NARROW_BUILD)/$(NARROW_FINAL)/$(TOP).def

# project checks on the narrow layout
# check-reset simulates the RTL, which both revisions share, so it runs with
# the base's checks alone. The netlist keeps the chains stitched in the base
# placement, so check-scan takes the chain report of that placement, with the
# flop that the narrow metal record adds. The floorplan rules read the narrow
# settings, which trim the east edge and keep the base's pins. A narrow miss
# stands open under its name with the prefix narrow- in tb/pending.
NARROW_CHECKS := check-scan check-floorplan check-utilization check-slvt check-clock
NARROW_CHECKS_DIR := $(NARROW_BUILD)/checks

# The frozen netlist as placed fills 52.6% of the narrow core, which is
# 206.928 x 136.080 um (1.52:1). The base check's point either way applies.
NARROW_UTILIZATION := 52.6
NARROW_RATIO := 1.52

NARROW_CHECK_MAKE = $(MAKE) --no-print-directory -o $(NARROW_BUILD)/place/2_place.odb \
  -o $(NARROW_BUILD)/spares/2_spares.odb -o $(NARROW_BUILD)/metal_placed/2_metal.odb \
  FLOW_CHECK_DEF=$(NARROW_BUILD)/$(NARROW_FINAL)/$(TOP).def \
  FLOW_METAL_RECORD=$(NARROW_BUILD)/metal/metal.txt \
  CHECKS_DIR=$(NARROW_CHECKS_DIR) FLOW_BUILD=$(NARROW_BUILD) FLOW_SETTINGS=eco/narrow/setup.tcl \
  SCAN_NETLIST=$(NARROW_BUILD)/metal/$(TOP).v SCAN_CHAIN_REPORT=$(BUILD)/place/place.log \
  SCAN_METAL_RECORD=$(NARROW_BUILD)/metal/metal.txt \
  UTILIZATION_DEF=$(NARROW_BUILD)/spares/$(TOP).def UTILIZATION_TARGET=$(NARROW_UTILIZATION) \
  UTILIZATION_RATIO=$(NARROW_RATIO) SLVT_NETLIST=$(NARROW_BUILD)/metal/$(TOP).v \
  CLOCK_DB=$(NARROW_BUILD)/metal/6_metal.odb

narrow-checks:
	@MAKE='$(NARROW_CHECK_MAKE)' checks/run_checks.sh --prefix narrow- $(NARROW_CHECKS_DIR) \
	  $(PENDING) $(NARROW_CHECKS)

# The pin and logic comparisons run even when a check fails, so that all are
# seen.
narrow-signoff: narrow-$(NARROW_FINAL)
	$(SIGNOFF) run $(NARROW_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	@status=0; \
	$(MAKE) --no-print-directory narrow-checks || status=1; \
	$(MAKE) --no-print-directory narrow-pins || status=1; \
	$(MAKE) --no-print-directory narrow-logic || status=1; \
	exit $$status

# The narrower revision's changed netlist against the base's placed one with
# the same change: only repair buffering, sizing and the spares that serve
# the change may differ.
narrow-logic: narrow-$(NARROW_FINAL) metal-placed
	$(SIGNOFF) run signoff/$(TOP)_narrow_logic.toml --only frozen \
	  --out build/signoff/$(TOP)-narrow-logic -j $(SIGNOFF_JOBS)
