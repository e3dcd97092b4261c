# umq_filter_single_log: the derivative with one log macro
#
# Its own RTL top, synthesis and layout, in the base's outline and pins. The
# layout runs the stages of flow/flow.mk on a folder of its own with the
# settings of flow/umq_filter_single_log/, which start from the base's, and
# ends with an ECO round. The constraints are the base's.

SINGLE_TOP := umq_filter_single_log
SINGLE_DESIGN_FILE := designs/$(SINGLE_TOP).json
SINGLE_RTL_FILES := $(shell jq -r '.files[]' $(SINGLE_DESIGN_FILE))
SINGLE_MACROS := $(shell jq -r '.macros[]' $(SINGLE_DESIGN_FILE))
SINGLE_BUILD := build/$(SINGLE_TOP)
SINGLE_SYNTH_DIR := $(SINGLE_BUILD)/synth
SINGLE_NETLIST := $(SINGLE_SYNTH_DIR)/$(SINGLE_TOP).v
SINGLE_CONFIG := signoff/$(SINGLE_TOP).toml
SINGLE_HANDOFF := build/handoff/$(SINGLE_TOP)
SINGLE_ENV = DESIGN_TOP=$(SINGLE_TOP) DESIGN_MACROS='$(SINGLE_MACROS)'
SINGLE_LIBRARY = $(sort $(wildcard flow/lib/*.tcl)) flow/stage/common.tcl tools/router_steps.tcl \
  $(wildcard flow/$(TOP)/*.tcl) $(wildcard flow/$(SINGLE_TOP)/*.tcl) constraints/$(TOP).grades.tcl

ifeq ($(strip $(SINGLE_RTL_FILES)),)
$(error no RTL files read from $(SINGLE_DESIGN_FILE))
endif

# The stage that sign-off, the checks and the hand-off read
SINGLE_FINAL ?= eco
SINGLE_FINAL_DB = $(SINGLE_BUILD)/$(SINGLE_FINAL)/$(if $(filter finish,$(SINGLE_FINAL)),5_finish,6_$(SINGLE_FINAL)).odb

.PHONY: single-synth single-floorplan single-place single-spares single-cts single-route single-finish \
  single-eco single-handoff single-equiv single-early single-check-floorplan single-checks single-signoff \
  single-paths single-doc-picture check-netlist-modules

# synthesis
$(SINGLE_SYNTH_DIR)/inputs.sig: FORCE
	@SIGNATURE_EXTRA='$(SYNTH_VERSION) $(SINGLE_TOP) $(SINGLE_MACROS)' scripts/signature $@ \
	  $(SINGLE_RTL_FILES) $(FUNC_SDC) constraints/$(TOP).grades.tcl /opt/signoff/sdc.tcl tools/synth.tcl

$(SINGLE_NETLIST): $(SINGLE_SYNTH_DIR)/inputs.sig
	rm -rf $(SINGLE_SYNTH_DIR)/stages
	$(SINGLE_ENV) $(call synthesize,$(SINGLE_SYNTH_DIR),$(SINGLE_RTL_FILES)) \
	  > $(SINGLE_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SINGLE_SYNTH_DIR)/synth.log; exit 1; }

single-synth: $(SINGLE_NETLIST)
	@cat $(SINGLE_SYNTH_DIR)/summary.txt

# layout stages, run by flow/flow.mk on the derivative's folder
SINGLE_MAKE = $(MAKE) --no-print-directory FLOW_DESIGN=$(SINGLE_TOP) FLOW_BUILD=$(SINGLE_BUILD) \
  FLOW_NETLIST=$(SINGLE_NETLIST) FLOW_SDC=$(FUNC_SDC) FLOW_LIBRARY='$(SINGLE_LIBRARY)' \
  HANDOFF_DIR=$(SINGLE_HANDOFF) FLOW_LAYOUT_DB=$(SINGLE_FINAL_DB)

single-floorplan single-place single-spares single-cts single-route single-finish single-eco: $(SINGLE_NETLIST)
	@$(SINGLE_MAKE) $(@:single-%=%)

single-handoff: $(SINGLE_NETLIST)
	@$(SINGLE_MAKE) handoff

# Small picture of the derivative's final layout for the documents
single-doc-picture: $(SINGLE_NETLIST)
	QT_QPA_PLATFORM=offscreen FLOW_DESIGN=$(SINGLE_TOP) FLOW_BUILD=$(SINGLE_BUILD) \
	  FLOW_PICTURE_STAGE=$(SINGLE_FINAL) FLOW_PICTURE_WIDTH=640 FLOW_PICTURE=doc/layout-single-log.png \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl

# equivalence: the synthesis against the RTL, then the placed netlist with
# spares against that synthesis
SINGLE_SPARE_NETLIST := $(SINGLE_BUILD)/spares/$(SINGLE_TOP).v

$(SINGLE_BUILD)/equiv/inputs.sig: FORCE | $(SINGLE_NETLIST)
	@SIGNATURE_EXTRA='$(EQUIV_VERSION) $(SINGLE_TOP) $(SINGLE_MACROS)' scripts/signature $@ \
	  $(SINGLE_NETLIST) $(SINGLE_RTL_FILES) tools/equiv.tcl

$(SINGLE_BUILD)/equiv/pass: $(SINGLE_BUILD)/equiv/inputs.sig
	$(SINGLE_ENV) $(call prove,$(SINGLE_NETLIST),$(SINGLE_SYNTH_DIR)/stages,$(SINGLE_BUILD)/equiv,$(SINGLE_RTL_FILES)) \
	  > $(SINGLE_BUILD)/equiv/equiv.log 2>&1 || { tail -n 30 $(SINGLE_BUILD)/equiv/equiv.log; exit 1; }
	@tail -n 1 $(SINGLE_BUILD)/equiv/equiv.log

$(SINGLE_BUILD)/equiv_placed/inputs.sig: FORCE | single-spares
	@SIGNATURE_EXTRA='$(EQUIV_VERSION) $(SINGLE_TOP) $(SINGLE_MACROS)' scripts/signature $@ \
	  $(SINGLE_SPARE_NETLIST) $(SINGLE_NETLIST) tools/equiv.tcl

$(SINGLE_BUILD)/equiv_placed/pass: $(SINGLE_BUILD)/equiv_placed/inputs.sig $(SINGLE_BUILD)/equiv/pass
	$(SINGLE_ENV) $(call prove_netlists,$(SINGLE_SPARE_NETLIST),$(SINGLE_NETLIST),$(SINGLE_BUILD)/equiv_placed) \
	  > $(SINGLE_BUILD)/equiv_placed/equiv.log 2>&1 || { tail -n 30 $(SINGLE_BUILD)/equiv_placed/equiv.log; exit 1; }
	@tail -n 1 $(SINGLE_BUILD)/equiv_placed/equiv.log

single-equiv: $(SINGLE_BUILD)/equiv/pass $(SINGLE_BUILD)/equiv_placed/pass

# early sign-off of the placed derivative
single-early: single-spares
	$(SIGNOFF) run $(SINGLE_CONFIG) --early $(SINGLE_BUILD)/spares/$(SINGLE_TOP).def \
	  --out build/signoff/$(SINGLE_TOP).early -j $(SIGNOFF_JOBS)

# floorplan, spare and scan rules on the placed derivative, whose spares are
# all free
single-check-floorplan: single-spares
	@$(SINGLE_MAKE) check-floorplan FLOW_CHECK_DEF=$(SINGLE_BUILD)/spares/$(SINGLE_TOP).def \
	  FLOW_METAL_RECORD= FLOW_CHECK_NEEDS=$(SINGLE_BUILD)/spares/2_spares.odb

# project checks on the finished derivative
# check-reset simulates the derivative's own RTL. A miss stands open under its
# name with the prefix single- in tb/pending.
SINGLE_CHECKS := check-reset check-scan check-floorplan check-utilization check-slvt check-clock
SINGLE_CHECKS_DIR := $(SINGLE_BUILD)/checks
SINGLE_DEFINE := +define+UMQ_TOP=$(SINGLE_TOP)

# The reset and shift benches take the derivative's top, and check-reset its
# RTL, when the checks run for it.
ifeq ($(CHECK_DESIGN),single)
RESET_RTL := $(SINGLE_DEFINE) $(SINGLE_RTL_FILES)
SCAN_DEFINE := $(SINGLE_DEFINE)
endif

SINGLE_CHECK_MAKE = $(MAKE) --no-print-directory FLOW_DESIGN=$(SINGLE_TOP) \
  -o $(SINGLE_BUILD)/place/2_place.odb -o $(SINGLE_BUILD)/spares/2_spares.odb \
  FLOW_CHECK_DEF=$(SINGLE_BUILD)/$(SINGLE_FINAL)/$(SINGLE_TOP).def FLOW_METAL_RECORD= \
  FLOW_CHECK_NEEDS=$(SINGLE_BUILD)/spares/2_spares.odb FLOW_SDC=$(FUNC_SDC) \
  CHECKS_DIR=$(SINGLE_CHECKS_DIR) FLOW_BUILD=$(SINGLE_BUILD) \
  CHECK_DESIGN=single \
  SCAN_NETLIST=$(SINGLE_BUILD)/$(SINGLE_FINAL)/$(SINGLE_TOP).v SCAN_CHAIN_REPORT=$(SINGLE_BUILD)/place/place.log \
  SCAN_METAL_RECORD= UTILIZATION_DEF=$(SINGLE_BUILD)/spares/$(SINGLE_TOP).def \
  SLVT_NETLIST=$(SINGLE_BUILD)/$(SINGLE_FINAL)/$(SINGLE_TOP).v CLOCK_DB=$(SINGLE_FINAL_DB)

single-checks:
	@MAKE='$(SINGLE_CHECK_MAKE)' checks/run_checks.sh --prefix single- $(SINGLE_CHECKS_DIR) \
	  $(PENDING) $(SINGLE_CHECKS)

# The base's signed-off DEF as the start of sign-off's frozen comparison,
# renamed to the derivative's design and different in that line alone
SINGLE_FROZEN_START := $(SINGLE_BUILD)/frozen/$(TOP).def

.PHONY: single-frozen-start
single-frozen-start: metal
	@mkdir -p $(dir $(SINGLE_FROZEN_START))
	@sed 's/^DESIGN $(TOP) ;$$/DESIGN $(SINGLE_TOP) ;/' $(FINAL_DEF) > $(SINGLE_FROZEN_START)
	@changed=$$(diff $(FINAL_DEF) $(SINGLE_FROZEN_START) | grep -c '^>'); \
	  [ "$$changed" -eq 1 ] && grep -qx 'DESIGN $(SINGLE_TOP) ;' $(SINGLE_FROZEN_START) \
	  || { echo "single-frozen-start: $(SINGLE_FROZEN_START) differs from $(FINAL_DEF) in $$changed lines, not the DESIGN line alone"; exit 1; }
	@echo 'single-frozen-start: $(SINGLE_FROZEN_START), the DESIGN line of $(FINAL_DEF) renamed'

# sign-off of the derivative, which compares its pins and outline with the
# base's metal layout; SINGLE_SIGNOFF_ARGS follows SIGNOFF_ARGS unless given
SINGLE_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

single-signoff: single-$(SINGLE_FINAL) $(SINGLE_NETLIST) single-frozen-start
	$(SIGNOFF) run $(SINGLE_CONFIG) -j $(SIGNOFF_JOBS) $(SINGLE_SIGNOFF_ARGS)
	@$(MAKE) --no-print-directory single-checks

# worst setup endpoints of a stage at SS by path class, for example
# make single-paths PATH_STAGE=place
single-paths:
	@db='$(firstword $(wildcard $(SINGLE_BUILD)/$(PATH_STAGE)/*.odb))'; \
	  test -n "$$db" || { echo 'single-paths: no database in $(SINGLE_BUILD)/$(PATH_STAGE)'; exit 1; }; \
	  FLOW_DESIGN=$(SINGLE_TOP) FLOW_BUILD=$(SINGLE_BUILD) FLOW_SDC=$(FUNC_SDC) FLOW_NETLIST=$(SINGLE_NETLIST) \
	  FLOW_REPORT_DB=$$db PATH_REPORT=$(SINGLE_BUILD)/$(PATH_STAGE)/path_classes.txt \
	  $(PNR) flow/path_classes.tcl > $(SINGLE_BUILD)/$(PATH_STAGE)/path_classes.log 2>&1 \
	  || { tail -n 20 $(SINGLE_BUILD)/$(PATH_STAGE)/path_classes.log; exit 1; }
	@cat $(SINGLE_BUILD)/$(PATH_STAGE)/path_classes.txt

# CI: the derivative's design and bench checks at its own level
.PHONY: single-ci-function
single-ci-function:
	$(SIGNOFF) run $(SINGLE_CONFIG) --only design,bench --out build/signoff/$(SINGLE_TOP).ci -j $(SIGNOFF_JOBS)

# Global-route demand at the log macro's pin edge, read before detailed
# routing (flow/edge_congestion.tcl)
.PHONY: single-edge-congestion
single-edge-congestion: single-cts
	@FLOW_DESIGN=$(SINGLE_TOP) FLOW_BUILD=$(SINGLE_BUILD) FLOW_SDC=$(FUNC_SDC) FLOW_NETLIST=$(SINGLE_NETLIST) \
	  EDGE_MACRO=u_log.u_macro EDGE_REPORT=$(SINGLE_BUILD)/cts/edge_congestion.txt \
	  $(PNR) flow/edge_congestion.tcl > $(SINGLE_BUILD)/cts/edge_congestion.log 2>&1 \
	  || { tail -n 20 $(SINGLE_BUILD)/cts/edge_congestion.log; exit 1; }
	@cat $(SINGLE_BUILD)/cts/edge_congestion.txt

# Static IR drop near the log macro, from sign-off's voltage maps of its last
# whole run (build/signoff/umq_filter_single_log)
.PHONY: single-ir-near-log
single-ir-near-log:
	@$(LAYOUT_PYTHON) flow/ir_near_macro.py build/signoff/$(SINGLE_TOP)/ir \
	  $(SINGLE_BUILD)/$(SINGLE_FINAL)/$(SINGLE_TOP).def u_log.u_macro 5.0

# Hand-off netlists that one chip library reads together. A module that two
# of them define must have the same contents.
NETLIST_MODULE_FILES ?= build/handoff/$(TOP)/$(TOP).v $(SINGLE_HANDOFF)/$(SINGLE_TOP).v

check-netlist-modules:
	@$(CHECK_PYTHON) flow/check_netlist_modules.py $(NETLIST_MODULE_FILES)

# Worst paths of two path classes, traced pair by pair in the base's metal
# layout and in the derivative's final layout and at every stage before them
# (flow/trace_paths.tcl). The class reports are made afresh in the trace
# folder. The tree stages are also priced on global routes made in memory, as
# the route stage prices them ahead of its repair. Nothing is written outside
# the trace folder.
TRACE_DIR := $(SINGLE_BUILD)/trace
TRACE_CLASSES ?= wildcard probe-fanout
TRACE_COUNT ?= 4
TRACE_GROUPS ?= u_core.u_index.lookup_key* u_core.u_index.decide_hit* u_core.u_index.decide_stash_hit* \
  u_core.u_scan.base* u_core.u_scan.winner_age* u_core.u_scan.match_lanes*
TRACE_STAGES := floorplan/1_floorplan place/2_place cts/3_cts route/4_route finish/5_finish
TRACE_BASE_ENV = FLOW_DESIGN=$(TOP) FLOW_BUILD=$(BUILD) FLOW_SDC=$(FUNC_SDC) FLOW_NETLIST=$(LAYOUT_NETLIST)
TRACE_SINGLE_ENV = FLOW_DESIGN=$(SINGLE_TOP) FLOW_BUILD=$(SINGLE_BUILD) FLOW_SDC=$(FUNC_SDC) \
  FLOW_NETLIST=$(SINGLE_NETLIST)

# $(call trace_classes,ENV,DATABASE,LABEL)
trace_classes = $(1) FLOW_REPORT_DB=$(2) PATH_COUNT=30000 PATH_REPORT=$(TRACE_DIR)/$(3).classes.txt \
  $(PNR) flow/path_classes.tcl > $(TRACE_DIR)/$(3).classes.log 2>&1 \
  || { tail -n 20 $(TRACE_DIR)/$(3).classes.log; exit 1; }

# $(call trace_layout,ENV,DATABASE,LABEL,SETTINGS)
trace_layout = $(1) FLOW_REPORT_DB=$(2) TRACE_LABEL=$(3) TRACE_DIR=$(TRACE_DIR) \
  TRACE_CLASSES='$(TRACE_CLASSES)' TRACE_COUNT=$(TRACE_COUNT) TRACE_GROUPS='$(TRACE_GROUPS)' \
  TRACE_LISTS='$(TRACE_DIR)/single.classes.txt $(TRACE_DIR)/base.classes.txt' $(4) \
  $(PNR) flow/trace_paths.tcl > $(TRACE_DIR)/$(3).log 2>&1 \
  || { tail -n 20 $(TRACE_DIR)/$(3).log; exit 1; }

.PHONY: single-trace-paths
single-trace-paths:
	@mkdir -p $(TRACE_DIR)
	@$(call trace_classes,$(TRACE_BASE_ENV),$(BUILD)/metal/6_metal.odb,base)
	@$(call trace_classes,$(TRACE_SINGLE_ENV),$(SINGLE_FINAL_DB),single)
	@for stage in $(TRACE_STAGES); do \
	  name=$${stage%/*}; \
	  $(call trace_layout,$(TRACE_BASE_ENV),$(BUILD)/$$stage.odb,base.$$name); \
	  $(call trace_layout,$(TRACE_SINGLE_ENV),$(SINGLE_BUILD)/$$stage.odb,single.$$name,\
	    TRACE_REFERENCE=$(TRACE_DIR)/base.$$name.tsv); \
	done
	@$(call trace_layout,$(TRACE_BASE_ENV),$(BUILD)/cts/3_cts.odb,base.cts-routes,TRACE_PARASITICS=global_routing)
	@$(call trace_layout,$(TRACE_SINGLE_ENV),$(SINGLE_BUILD)/cts/3_cts.odb,single.cts-routes,\
	  TRACE_PARASITICS=global_routing TRACE_REFERENCE=$(TRACE_DIR)/base.cts-routes.tsv)
	@$(call trace_layout,$(TRACE_BASE_ENV),$(BUILD)/metal/6_metal.odb,base.metal)
	@$(call trace_layout,$(TRACE_SINGLE_ENV),$(SINGLE_FINAL_DB),single.$(SINGLE_FINAL),\
	  TRACE_REFERENCE=$(TRACE_DIR)/base.metal.tsv)
	@grep -A14 '^classes:' $(TRACE_DIR)/base.classes.txt | sed 's/^/base /'
	@grep -A14 '^classes:' $(TRACE_DIR)/single.classes.txt | sed 's/^/derivative /'
	@cat $(TRACE_DIR)/single.$(SINGLE_FINAL).compare.txt
	@echo 'single-trace-paths: reports in $(TRACE_DIR)'
