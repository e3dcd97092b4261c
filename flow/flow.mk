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

FLOW_LIBRARY := $(sort $(wildcard flow/lib/*.tcl)) flow/stage/common.tcl tools/router_steps.tcl \
  flow/$(FLOW_DESIGN)/setup.tcl constraints/$(FLOW_DESIGN).grades.tcl
# macro power estimates of the stages' IR report
FLOW_LIMITS := $(wildcard signoff/$(FLOW_DESIGN)*.limits.toml)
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

.PHONY: floorplan place spares cts route finish metal metal-placed eco handoff check-floorplan layout-picture doc-picture \
  spare-picture flow-inputs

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

# spare cells
$(FLOW_BUILD)/spares/inputs.md5: $(FLOW_BUILD)/place/2_place.odb flow-inputs
	@$(FLOW_SIGNATURE) $@ $(FLOW_BUILD)/place/2_place.odb $(FLOW_LIBRARY) flow/lib/spares.tcl \
	  flow/stage/spares.tcl

$(FLOW_BUILD)/spares/2_spares.odb: $(FLOW_BUILD)/spares/inputs.md5
	$(call flow_run,spares)

spares: $(FLOW_BUILD)/spares/2_spares.odb

# clock tree
$(FLOW_BUILD)/cts/inputs.md5: $(FLOW_BUILD)/spares/2_spares.odb flow-inputs
	@$(FLOW_SIGNATURE) $@ $(FLOW_BUILD)/spares/2_spares.odb $(FLOW_SDC) \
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
	  $(FLOW_LIBRARY) $(FLOW_LIMITS) flow/stage/finish.tcl flow/gds_merge.py

$(FLOW_BUILD)/finish/5_finish.odb: $(FLOW_BUILD)/finish/inputs.md5
	$(call flow_run,finish)
	$(LAYOUT_PYTHON) flow/gds_merge.py $(FLOW_BUILD)/finish/$(FLOW_DESIGN).def \
	  $(FLOW_BUILD)/finish/$(FLOW_DESIGN).gds

finish: $(FLOW_BUILD)/finish/5_finish.odb

# metal-only change on the finished database, and the same edits on the
# placed database with its spares, which CI proves against the RTL
METAL_INPUTS = $(FLOW_BUILD)/spares/spares.txt $(FLOW_SDC) $(FLOW_LIBRARY) \
  flow/stage/metal.tcl flow/$(FLOW_DESIGN)/metal_change.tcl

$(FLOW_BUILD)/metal/inputs.md5: $(FLOW_BUILD)/finish/5_finish.odb flow-inputs
	@$(FLOW_SIGNATURE) $@ $(FLOW_BUILD)/finish/5_finish.odb $(METAL_INPUTS) $(FLOW_LIMITS) flow/gds_merge.py

$(FLOW_BUILD)/metal/6_metal.odb: $(FLOW_BUILD)/metal/inputs.md5
	$(call flow_run,metal)
	$(LAYOUT_PYTHON) flow/gds_merge.py $(FLOW_BUILD)/metal/$(FLOW_DESIGN).def \
	  $(FLOW_BUILD)/metal/$(FLOW_DESIGN).gds

metal: $(FLOW_BUILD)/metal/6_metal.odb

$(FLOW_BUILD)/metal_placed/inputs.md5: $(FLOW_BUILD)/spares/2_spares.odb flow-inputs
	@$(FLOW_SIGNATURE) $@ $(FLOW_BUILD)/spares/2_spares.odb $(METAL_INPUTS) \
	  flow/stage/metal_placed.tcl

$(FLOW_BUILD)/metal_placed/2_metal.odb: $(FLOW_BUILD)/metal_placed/inputs.md5
	$(call flow_run,metal_placed)

metal-placed: $(FLOW_BUILD)/metal_placed/2_metal.odb

# ECO on the finished database
$(FLOW_BUILD)/eco/inputs.md5: $(FLOW_BUILD)/finish/5_finish.odb flow-inputs
	@$(FLOW_SIGNATURE) $@ $(FLOW_BUILD)/finish/5_finish.odb $(FLOW_SDC) \
	  $(FLOW_LIBRARY) flow/stage/eco.tcl flow/$(FLOW_DESIGN)/eco.tcl flow/gds_merge.py

$(FLOW_BUILD)/eco/6_eco.odb: $(FLOW_BUILD)/eco/inputs.md5
	$(call flow_run,eco)
	$(LAYOUT_PYTHON) flow/gds_merge.py $(FLOW_BUILD)/eco/$(FLOW_DESIGN).def \
	  $(FLOW_BUILD)/eco/$(FLOW_DESIGN).gds

eco: $(FLOW_BUILD)/eco/6_eco.odb

# hand-off views
# They come from the layout that sign-off reads, the finished database with
# its metal-only change. One
# session writes the layout views, one more each mode's constraints and one
# each timing corner. Every view is then read back once, the timing views are
# compared with the block's own timing at each corner, and the manifest is
# written only when all pass.
HANDOFF_DIR ?= build/handoff/$(FLOW_DESIGN)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_CONSTRAINTS := $(foreach mode,$(HANDOFF_MODES),$(FLOW_SDC:.func.sdc=.$(mode).sdc))
HANDOFF_VIEWS := $(FLOW_DESIGN).gds $(FLOW_DESIGN).lef $(HANDOFF_CORNERS:%=$(FLOW_DESIGN)_%.lib) \
  $(FLOW_DESIGN).v $(FLOW_DESIGN)_pg.v $(FLOW_DESIGN).spef $(HANDOFF_MODES:%=$(FLOW_DESIGN).%.sdc) \
  $(FLOW_DESIGN)_chains.txt
HANDOFF_LOGS := $(FLOW_BUILD)/handoff
STA ?= sta

FLOW_LAYOUT_DB ?= $(FLOW_BUILD)/metal/6_metal.odb
FLOW_LAYOUT_DIR = $(dir $(FLOW_LAYOUT_DB))
export FLOW_LAYOUT_DB

$(HANDOFF_LOGS)/inputs.md5: $(FLOW_LAYOUT_DB) flow-inputs
	@$(FLOW_SIGNATURE) $@ $(FLOW_LAYOUT_DB) $(FLOW_LAYOUT_DIR)$(FLOW_DESIGN).gds \
	  $(FLOW_LAYOUT_DIR)$(FLOW_DESIGN).spef $(HANDOFF_CONSTRAINTS) /opt/signoff/sdc.tcl \
	  $(FLOW_LIBRARY) flow/stage/handoff.tcl $(wildcard flow/check_handoff_*.tcl)

# The manifest names the commit that the views were made from, read before
# the first session.
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_LOGS)/inputs.md5
	@test -n '$(PNR)' || { echo 'flow.mk: PNR is not set'; exit 1; }
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	@rm -f $@ $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_LOGS)/arcs_*.txt
	@commit=$$(git rev-parse HEAD) || { echo 'handoff: no commit to name in the manifest'; exit 1; }; \
	  changed=$$(git status --porcelain | cut -c4- | paste -sd ' ' -); \
	  echo "# commit $$commit, working tree $${changed:+dirty: }$${changed:-clean}" > $(HANDOFF_LOGS)/source.txt
	@echo 'handoff: logs in $(HANDOFF_LOGS)'
	@cp $(FLOW_LAYOUT_DIR)$(FLOW_DESIGN).gds $(HANDOFF_DIR)/
	@FLOW_HANDOFF=$(HANDOFF_DIR) $(PNR) flow/stage/handoff.tcl > $(HANDOFF_LOGS)/layout.log 2>&1 \
	  || { tail -n 40 $(HANDOFF_LOGS)/layout.log; exit 1; }
	@for mode in $(HANDOFF_MODES); do \
	  FLOW_HANDOFF=$(HANDOFF_DIR) FLOW_VIEW_MODE=$$mode $(PNR) flow/stage/handoff.tcl \
	    > $(HANDOFF_LOGS)/$$mode.log 2>&1 || { tail -n 40 $(HANDOFF_LOGS)/$$mode.log; exit 1; }; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  FLOW_HANDOFF=$(HANDOFF_DIR) FLOW_VIEW_CORNER=$$corner $(PNR) flow/stage/handoff.tcl \
	    > $(HANDOFF_LOGS)/$$corner.log 2>&1 || { tail -n 40 $(HANDOFF_LOGS)/$$corner.log; exit 1; }; \
	done
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	@FLOW_HANDOFF=$(HANDOFF_DIR) FLOW_THREADS=1 $(OPENROAD) -exit -no_splash flow/check_handoff_lef.tcl \
	  > $(HANDOFF_LOGS)/check_lef.log 2>&1 || { tail -n 21 $(HANDOFF_LOGS)/check_lef.log; exit 1; }
	@tail -n 1 $(HANDOFF_LOGS)/check_lef.log
	@FLOW_HANDOFF=$(HANDOFF_DIR) $(STA) -exit -no_splash flow/check_handoff_liberty.tcl \
	  > $(HANDOFF_LOGS)/check_liberty.log 2>&1 || { tail -n 21 $(HANDOFF_LOGS)/check_liberty.log; exit 1; }
	@tail -n 1 $(HANDOFF_LOGS)/check_liberty.log
	@for mode in $(HANDOFF_MODES); do \
	  FLOW_HANDOFF=$(HANDOFF_DIR) FLOW_VIEW_MODE=$$mode FLOW_THREADS=1 \
	    $(OPENROAD) -exit -no_splash flow/check_handoff_sdc.tcl > $(HANDOFF_LOGS)/check_sdc_$$mode.log 2>&1 \
	    || { tail -n 21 $(HANDOFF_LOGS)/check_sdc_$$mode.log; exit 1; }; \
	  tail -n 1 $(HANDOFF_LOGS)/check_sdc_$$mode.log; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  FLOW_HANDOFF=$(HANDOFF_DIR) FLOW_ARC_SOURCE=block FLOW_VIEW_CORNER=$$corner \
	    $(PNR) flow/check_handoff_arcs.tcl > $(HANDOFF_LOGS)/arcs_block_$$corner.log 2>&1 \
	    || { tail -n 21 $(HANDOFF_LOGS)/arcs_block_$$corner.log; exit 1; }; \
	  FLOW_HANDOFF=$(HANDOFF_DIR) FLOW_ARC_SOURCE=model FLOW_VIEW_CORNER=$$corner \
	    $(STA) -exit -no_splash flow/check_handoff_arcs.tcl > $(HANDOFF_LOGS)/arcs_model_$$corner.log 2>&1 \
	    || { tail -n 21 $(HANDOFF_LOGS)/arcs_model_$$corner.log; exit 1; }; \
	done
	@FLOW_HANDOFF=$(HANDOFF_DIR) tclsh flow/check_handoff_arcs.tcl > $(HANDOFF_LOGS)/check_arcs.log 2>&1 \
	  || { tail -n 21 $(HANDOFF_LOGS)/check_arcs.log; exit 1; }
	@tail -n 1 $(HANDOFF_LOGS)/check_arcs.log
	@cd $(HANDOFF_DIR) && { \
	  echo '# Generated by make handoff (flow/flow.mk): file, bytes, md5'; \
	  cat $(CURDIR)/$(HANDOFF_LOGS)/source.txt; \
	  for view in $(HANDOFF_VIEWS); do \
	    printf '%-24s %10s  %s\n' $$view $$(stat -c %s $$view) $$(md5sum < $$view | cut -d' ' -f1); \
	  done; } > manifest.txt.new && mv manifest.txt.new manifest.txt
	@cat $@

handoff: $(HANDOFF_DIR)/manifest.txt

# Tables of the integration notes from the views of both revisions, named by
# the hand-off runs that made them, for example
# make integration-tables HANDOFF_RUN=handoff-2 NARROW_HANDOFF_RUN=handoff-narrow-2
.PHONY: integration-tables
integration-tables:
	@test -n '$(HANDOFF_RUN)' && test -n '$(NARROW_HANDOFF_RUN)' \
	  || { echo 'integration-tables: name the runs, HANDOFF_RUN=... NARROW_HANDOFF_RUN=...'; exit 1; }
	@$(LAYOUT_PYTHON) flow/integration_tables.py doc/integration.rst \
	  --revision base $(HANDOFF_RUN) $(HANDOFF_DIR) $(FLOW_BUILD) \
	  --revision narrow $(NARROW_HANDOFF_RUN) $(NARROW_HANDOFF) $(NARROW_BUILD)

# Outline and pin shapes of the abstracts against those of an earlier
# release, for example
# make compare-abstracts REFERENCE_HANDOFF=../release-1.0/build/handoff
# Each revision is held to its own earlier abstract, and the 1.2 GHz grade
# and the derivative with one log macro, which take the base's place, to the
# base's. An entry is name, reference, folder and the abstract's macro.
COMPARED_ABSTRACTS = $(FLOW_DESIGN):$(FLOW_DESIGN):$(HANDOFF_DIR):$(FLOW_DESIGN) \
  $(FLOW_DESIGN)_narrow:$(FLOW_DESIGN)_narrow:$(NARROW_HANDOFF):$(FLOW_DESIGN) \
  $(if $(FAST_HANDOFF),$(FLOW_DESIGN)_fast:$(FLOW_DESIGN):$(FAST_HANDOFF):$(FLOW_DESIGN)) \
  $(if $(SINGLE_HANDOFF),$(SINGLE_TOP):$(FLOW_DESIGN):$(SINGLE_HANDOFF):$(SINGLE_TOP))

.PHONY: compare-abstracts
compare-abstracts:
	@test -n '$(REFERENCE_HANDOFF)' || { echo 'compare-abstracts: name REFERENCE_HANDOFF=...'; exit 1; }
	@status=0; \
	for entry in $(COMPARED_ABSTRACTS); do \
	  set -- $$(echo "$$entry" | tr : ' '); name=$$1; reference=$$2; folder=$$3; macro=$$4; \
	  echo "$$name against $$reference:"; \
	  $(LAYOUT_PYTHON) flow/compare_abstract.py $(REFERENCE_HANDOFF)/$$reference/$(FLOW_DESIGN).lef \
	    $$folder/$$macro.lef --macro $$macro || status=1; \
	done; exit $$status

# floorplan, spare and scan rules on the placed design with its spares and
# metal change, the taken spares held to its record. A layout without the
# change is judged with FLOW_METAL_RECORD= (none), and every spare is free.
FLOW_CHECK_DEF ?= $(FLOW_BUILD)/metal_placed/$(FLOW_DESIGN).def
FLOW_METAL_RECORD ?= $(FLOW_BUILD)/metal_placed/metal.txt
FLOW_CHECK_NEEDS ?= $(FLOW_BUILD)/metal_placed/2_metal.odb

check-floorplan: $(FLOW_CHECK_NEEDS)
	FLOW_CHECK_DEF=$(FLOW_CHECK_DEF) FLOW_METAL_RECORD=$(FLOW_METAL_RECORD) \
	  $(OPENROAD) -exit -no_splash checks/floorplan_rules.tcl

layout-picture: $(FLOW_BUILD)/place/2_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl

# Spare clusters of the finished layout with their 30 um reach and the clock
# trunk band of the settings, generated by flow/spare_picture.py
SPARE_PICTURE ?= doc/spares.png
SPARE_PICTURE_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
spare-picture: $(FLOW_BUILD)/finish/5_finish.odb
	$(LAYOUT_PYTHON) flow/spare_picture.py $(FLOW_BUILD)/finish/$(FLOW_DESIGN).def \
	  $(FLOW_BUILD)/spares/spares.txt $(SPARE_PICTURE) --trunk 45.0 49.27 \
	  --lef $(SPARE_PICTURE_LEFS)

# Small picture of the finished layout for the README, generated by
# flow/picture.tcl
doc-picture: $(FLOW_BUILD)/finish/5_finish.odb
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_STAGE=finish FLOW_PICTURE_WIDTH=640 \
	  FLOW_PICTURE=doc/layout.png $(OPENROAD) -exit -no_splash flow/picture.tcl

# Static IR drop of the signed-off layout on the stages' inputs and on
# sign-off's, side by side. The sign-off run of the ir check gives each
# instance's workload power.
IR_COMPARE_DIR ?= build/ir_compare/$(TOP)
.PHONY: ir-compare
ir-compare:
	@test -f $(FINAL_DB) || { echo 'ir-compare: no $(FINAL_DB)'; exit 1; }
	$(SIGNOFF) run $(CONFIG) --only ir --out $(IR_COMPARE_DIR)/signoff -j $(SIGNOFF_JOBS)
	FLOW_REPORT_DB=$(FINAL_DB) IR_WORKLOAD=$(IR_COMPARE_DIR)/signoff/power/instances.tsv \
	  IR_DIR=$(IR_COMPARE_DIR)/solver IR_REPORT=$(IR_COMPARE_DIR)/ir_compare.txt \
	  $(PNR) flow/ir_compare.tcl > $(IR_COMPARE_DIR)/ir_compare.log 2>&1 \
	  || { tail -n 20 $(IR_COMPARE_DIR)/ir_compare.log; exit 1; }
	@cat $(IR_COMPARE_DIR)/ir_compare.txt

# Worst setup endpoints of a stage of the base at SS by path class, for
# example make paths PATH_STAGE=metal PATH_COUNT=30000 for every endpoint
PATH_STAGE ?= place
.PHONY: paths
paths:
	@db='$(firstword $(wildcard $(FLOW_BUILD)/$(PATH_STAGE)/*.odb))'; \
	  test -n "$$db" || { echo 'paths: no database in $(FLOW_BUILD)/$(PATH_STAGE)'; exit 1; }; \
	  FLOW_REPORT_DB=$$db PATH_REPORT=$(FLOW_BUILD)/$(PATH_STAGE)/path_classes.txt \
	  $(PNR) flow/path_classes.tcl > $(FLOW_BUILD)/$(PATH_STAGE)/path_classes.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/$(PATH_STAGE)/path_classes.log; exit 1; }
	@cat $(FLOW_BUILD)/$(PATH_STAGE)/path_classes.txt
