# umq_filter_tall: the derivative in a tall outline
#
# The base's RTL under a thin top of its own name, synthesized and laid out
# at 1:1.6 (width to height) with the base's core area. The layout runs the
# stages of flow/flow.mk on a folder of its own with the settings of
# flow/umq_filter_tall/, which start from the base's, and ends with an ECO
# round. The constraints are the base's.

TALL_TOP := umq_filter_tall
TALL_DESIGN_FILE := designs/$(TALL_TOP).json
TALL_RTL_FILES := $(shell jq -r '.files[]' $(TALL_DESIGN_FILE))
TALL_MACROS := $(shell jq -r '.macros[]' $(TALL_DESIGN_FILE))
TALL_BUILD := build/$(TALL_TOP)
TALL_SYNTH_DIR := $(TALL_BUILD)/synth
TALL_NETLIST := $(TALL_SYNTH_DIR)/$(TALL_TOP).v
TALL_CONFIG := signoff/$(TALL_TOP).toml
TALL_HANDOFF := build/handoff/$(TALL_TOP)
TALL_ENV = DESIGN_TOP=$(TALL_TOP) DESIGN_MACROS='$(TALL_MACROS)'
TALL_LIBRARY = $(sort $(wildcard flow/lib/*.tcl)) flow/stage/common.tcl tools/router_steps.tcl \
  $(wildcard flow/$(TOP)/*.tcl) $(wildcard flow/$(TALL_TOP)/*.tcl) constraints/$(TOP).grades.tcl

ifeq ($(strip $(TALL_RTL_FILES)),)
$(error no RTL files read from $(TALL_DESIGN_FILE))
endif

# The stage that sign-off, the checks and the hand-off read
TALL_FINAL ?= eco
TALL_FINAL_DB = $(TALL_BUILD)/$(TALL_FINAL)/$(if $(filter finish,$(TALL_FINAL)),5_finish,6_$(TALL_FINAL)).odb

.PHONY: tall-synth tall-floorplan tall-place tall-spares tall-cts tall-route tall-finish \
  tall-eco tall-handoff tall-equiv tall-early tall-check-floorplan tall-checks tall-signoff \
  tall-paths tall-doc-picture

# synthesis
$(TALL_SYNTH_DIR)/inputs.sig: FORCE
	@SIGNATURE_EXTRA='$(SYNTH_VERSION) $(TALL_TOP) $(TALL_MACROS)' scripts/signature $@ \
	  $(TALL_RTL_FILES) $(FUNC_SDC) constraints/$(TOP).grades.tcl /opt/signoff/sdc.tcl tools/synth.tcl

$(TALL_NETLIST): $(TALL_SYNTH_DIR)/inputs.sig
	rm -rf $(TALL_SYNTH_DIR)/stages
	$(TALL_ENV) $(call synthesize,$(TALL_SYNTH_DIR),$(TALL_RTL_FILES)) \
	  > $(TALL_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(TALL_SYNTH_DIR)/synth.log; exit 1; }

tall-synth: $(TALL_NETLIST)
	@cat $(TALL_SYNTH_DIR)/summary.txt

# layout stages, run by flow/flow.mk on the derivative's folder
TALL_MAKE = $(MAKE) --no-print-directory FLOW_DESIGN=$(TALL_TOP) FLOW_BUILD=$(TALL_BUILD) \
  FLOW_NETLIST=$(TALL_NETLIST) FLOW_SDC=$(FUNC_SDC) FLOW_LIBRARY='$(TALL_LIBRARY)' \
  HANDOFF_DIR=$(TALL_HANDOFF) FLOW_LAYOUT_DB=$(TALL_FINAL_DB)

tall-floorplan tall-place tall-spares tall-cts tall-route tall-finish tall-eco: $(TALL_NETLIST)
	@$(TALL_MAKE) $(@:tall-%=%)

tall-handoff: $(TALL_NETLIST)
	@$(TALL_MAKE) handoff

# Small picture of the derivative's final layout for the documents
tall-doc-picture: $(TALL_NETLIST)
	QT_QPA_PLATFORM=offscreen FLOW_DESIGN=$(TALL_TOP) FLOW_BUILD=$(TALL_BUILD) \
	  FLOW_PICTURE_STAGE=$(TALL_FINAL) FLOW_PICTURE_WIDTH=640 FLOW_PICTURE=doc/layout-tall.png \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl

# equivalence: the synthesis against the RTL, then the placed netlist with
# spares against that synthesis
TALL_SPARE_NETLIST := $(TALL_BUILD)/spares/$(TALL_TOP).v

$(TALL_BUILD)/equiv/inputs.sig: FORCE | $(TALL_NETLIST)
	@SIGNATURE_EXTRA='$(EQUIV_VERSION) $(TALL_TOP) $(TALL_MACROS)' scripts/signature $@ \
	  $(TALL_NETLIST) $(TALL_RTL_FILES) tools/equiv.tcl

$(TALL_BUILD)/equiv/pass: $(TALL_BUILD)/equiv/inputs.sig
	$(TALL_ENV) $(call prove,$(TALL_NETLIST),$(TALL_SYNTH_DIR)/stages,$(TALL_BUILD)/equiv,$(TALL_RTL_FILES)) \
	  > $(TALL_BUILD)/equiv/equiv.log 2>&1 || { tail -n 30 $(TALL_BUILD)/equiv/equiv.log; exit 1; }
	@tail -n 1 $(TALL_BUILD)/equiv/equiv.log

$(TALL_BUILD)/equiv_placed/inputs.sig: FORCE | tall-spares
	@SIGNATURE_EXTRA='$(EQUIV_VERSION) $(TALL_TOP) $(TALL_MACROS)' scripts/signature $@ \
	  $(TALL_SPARE_NETLIST) $(TALL_NETLIST) tools/equiv.tcl

$(TALL_BUILD)/equiv_placed/pass: $(TALL_BUILD)/equiv_placed/inputs.sig $(TALL_BUILD)/equiv/pass
	$(TALL_ENV) $(call prove_netlists,$(TALL_SPARE_NETLIST),$(TALL_NETLIST),$(TALL_BUILD)/equiv_placed) \
	  > $(TALL_BUILD)/equiv_placed/equiv.log 2>&1 || { tail -n 30 $(TALL_BUILD)/equiv_placed/equiv.log; exit 1; }
	@tail -n 1 $(TALL_BUILD)/equiv_placed/equiv.log

tall-equiv: $(TALL_BUILD)/equiv/pass $(TALL_BUILD)/equiv_placed/pass

# early sign-off of the placed derivative
tall-early: tall-spares
	$(SIGNOFF) run $(TALL_CONFIG) --early $(TALL_BUILD)/spares/$(TALL_TOP).def \
	  --out build/signoff/$(TALL_TOP).early -j $(SIGNOFF_JOBS)

# floorplan, spare and scan rules on the placed derivative, whose spares are
# all free
tall-check-floorplan: tall-spares
	@$(TALL_MAKE) check-floorplan FLOW_CHECK_DEF=$(TALL_BUILD)/spares/$(TALL_TOP).def \
	  FLOW_METAL_RECORD= FLOW_CHECK_NEEDS=$(TALL_BUILD)/spares/2_spares.odb

# project checks on the finished derivative
# check-reset simulates the derivative's own RTL. A miss stands open under its
# name with the prefix tall- in tb/pending.
TALL_CHECKS := check-reset check-scan check-floorplan check-utilization check-slvt check-clock check-outline
TALL_CHECKS_DIR := $(TALL_BUILD)/checks
TALL_DEFINE := +define+UMQ_TOP=$(TALL_TOP)

# The reset and shift benches take the derivative's top, and check-reset its
# RTL, when the checks run for it.
ifeq ($(CHECK_DESIGN),tall)
RESET_RTL := $(TALL_DEFINE) $(TALL_RTL_FILES)
SCAN_DEFINE := $(TALL_DEFINE)
endif

TALL_CHECK_MAKE = $(MAKE) --no-print-directory FLOW_DESIGN=$(TALL_TOP) \
  -o $(TALL_BUILD)/place/2_place.odb -o $(TALL_BUILD)/spares/2_spares.odb \
  FLOW_CHECK_DEF=$(TALL_BUILD)/$(TALL_FINAL)/$(TALL_TOP).def FLOW_METAL_RECORD= \
  FLOW_CHECK_NEEDS=$(TALL_BUILD)/spares/2_spares.odb FLOW_SDC=$(FUNC_SDC) \
  CHECKS_DIR=$(TALL_CHECKS_DIR) FLOW_BUILD=$(TALL_BUILD) \
  CHECK_DESIGN=tall \
  SCAN_NETLIST=$(TALL_BUILD)/$(TALL_FINAL)/$(TALL_TOP).v SCAN_CHAIN_REPORT=$(TALL_BUILD)/place/place.log \
  SCAN_METAL_RECORD= UTILIZATION_DEF=$(TALL_BUILD)/spares/$(TALL_TOP).def UTILIZATION_RATIO=0.625 \
  SLVT_NETLIST=$(TALL_BUILD)/$(TALL_FINAL)/$(TALL_TOP).v CLOCK_DB=$(TALL_FINAL_DB)

tall-checks:
	@MAKE='$(TALL_CHECK_MAKE)' checks/run_checks.sh --prefix tall- $(TALL_CHECKS_DIR) \
	  $(PENDING) $(TALL_CHECKS)

# sign-off of the derivative; TALL_SIGNOFF_ARGS follows SIGNOFF_ARGS unless given
TALL_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

tall-signoff: tall-$(TALL_FINAL) $(TALL_NETLIST)
	$(SIGNOFF) run $(TALL_CONFIG) -j $(SIGNOFF_JOBS) $(TALL_SIGNOFF_ARGS)
	@$(MAKE) --no-print-directory tall-checks

# worst setup endpoints of a stage at SS by path class, for example
# make tall-paths PATH_STAGE=place
tall-paths:
	@db='$(firstword $(wildcard $(TALL_BUILD)/$(PATH_STAGE)/*.odb))'; \
	  test -n "$$db" || { echo 'tall-paths: no database in $(TALL_BUILD)/$(PATH_STAGE)'; exit 1; }; \
	  FLOW_DESIGN=$(TALL_TOP) FLOW_BUILD=$(TALL_BUILD) FLOW_SDC=$(FUNC_SDC) FLOW_NETLIST=$(TALL_NETLIST) \
	  FLOW_REPORT_DB=$$db PATH_REPORT=$(TALL_BUILD)/$(PATH_STAGE)/path_classes.txt \
	  $(PNR) flow/path_classes.tcl > $(TALL_BUILD)/$(PATH_STAGE)/path_classes.log 2>&1 \
	  || { tail -n 20 $(TALL_BUILD)/$(PATH_STAGE)/path_classes.log; exit 1; }
	@cat $(TALL_BUILD)/$(PATH_STAGE)/path_classes.txt

# CI: the derivative's design and bench checks at its own level
.PHONY: tall-ci-function
tall-ci-function:
	$(SIGNOFF) run $(TALL_CONFIG) --only design,bench --out build/signoff/$(TALL_TOP).ci -j $(SIGNOFF_JOBS)

# Outline and pins of the derivative against the base's abstract or DEF:
# aspect ratio, die area, every port on its edge and each edge's pin order.
# Sign-off's frozen comparison cannot hold them, since the coordinates change
# on purpose.
TALL_OUTLINE_DEF ?= $(TALL_BUILD)/$(TALL_FINAL)/$(TALL_TOP).def
TALL_OUTLINE_REFERENCE ?= $(FINAL_DEF)

.PHONY: check-outline
check-outline:
	@$(CHECK_PYTHON) checks/outline_pins.py $(TALL_OUTLINE_DEF) $(TALL_OUTLINE_REFERENCE)

# Hand-off netlists that one chip library reads together: the derivative's
# joins the base's and the single-log derivative's.
NETLIST_MODULE_FILES += $(TALL_HANDOFF)/$(TALL_TOP).v

# Global-route demand over the band and the key-to-chain channels, read
# before detailed routing (flow/region_congestion.tcl), and its map
# (flow/congestion_map.py)
.PHONY: tall-region-congestion
tall-region-congestion: tall-cts
	@FLOW_DESIGN=$(TALL_TOP) FLOW_BUILD=$(TALL_BUILD) FLOW_SDC=$(FUNC_SDC) FLOW_NETLIST=$(TALL_NETLIST) \
	  REGION_REPORT=$(TALL_BUILD)/cts/region_congestion.txt \
	  $(PNR) flow/region_congestion.tcl > $(TALL_BUILD)/cts/region_congestion.log 2>&1 \
	  || { tail -n 20 $(TALL_BUILD)/cts/region_congestion.log; exit 1; }
	@cat $(TALL_BUILD)/cts/region_congestion.txt
	@$(LAYOUT_PYTHON) flow/congestion_map.py $(TALL_BUILD)/cts/region_congestion.csv \
	  $(TALL_BUILD)/cts/region_congestion.png

# CI: outline and pins of the placed derivative against the base's placement
.PHONY: tall-ci-outline
tall-ci-outline: tall-spares place
	@$(MAKE) --no-print-directory check-outline TALL_OUTLINE_DEF=$(TALL_BUILD)/spares/$(TALL_TOP).def \
	  TALL_OUTLINE_REFERENCE=$(PLACE_DEF)

# Static IR drop near each macro of the north and south rows, from sign-off's
# voltage maps of the derivative's last whole run (build/signoff/umq_filter_tall).
# The macros are those placed in the final DEF; none found is an error.
.PHONY: tall-ir-near-rows
tall-ir-near-rows:
	@def=$(TALL_BUILD)/$(TALL_FINAL)/$(TALL_TOP).def; \
	  macros=$$(awk '$$1 == "-" && $$3 ~ /^fakeram/ { print $$2 }' $$def); \
	  test -n "$$macros" || { echo "tall-ir-near-rows: ERROR, no macro in $$def"; exit 1; }; \
	  for macro in $$macros; do \
	    $(LAYOUT_PYTHON) flow/ir_near_macro.py build/signoff/$(TALL_TOP)/ir $$def $$macro 5.0 || exit 1; \
	  done

# Hold census of a stage of the derivative: hold cells by class and stage,
# with the endpoints' hold slack at FF with and without them, for example
# make tall-census CENSUS_STAGE=eco
.PHONY: tall-census
tall-census:
	@db='$(firstword $(wildcard $(TALL_BUILD)/$(CENSUS_STAGE)/*.odb))'; \
	  test -n "$$db" || { echo 'tall-census: no database in $(TALL_BUILD)/$(CENSUS_STAGE)'; exit 1; }; \
	  FLOW_DESIGN=$(TALL_TOP) FLOW_BUILD=$(TALL_BUILD) FLOW_SDC=$(FUNC_SDC) FLOW_NETLIST=$(TALL_NETLIST) \
	  FLOW_REPORT_DB=$$db \
	  CENSUS_NETLISTS='$(foreach stage,cts route,$(stage):$(TALL_BUILD)/$(stage)/$(TALL_TOP).v)' \
	  CENSUS_REPORT=$(TALL_BUILD)/$(CENSUS_STAGE)/hold_census.txt \
	  $(PNR) flow/hold_census.tcl > $(TALL_BUILD)/$(CENSUS_STAGE)/hold_census.log 2>&1 \
	  || { tail -n 20 $(TALL_BUILD)/$(CENSUS_STAGE)/hold_census.log; exit 1; }
	@cat $(TALL_BUILD)/$(CENSUS_STAGE)/hold_census.txt
