# Revision B: the HIGHWATER register, made in every layer as an ECO on the
# released layout of each configuration
# rtl/ and tb/ stay as release 1.7 has them. The build applies the change's
# patch to a copy of them, synthesises that copy with each configuration's
# own settings, finds the change points by the equivalence checker's sweep
# between the start layout's netlist and that synthesis, and makes the
# change on the start database (eco/revb/change.tcl).

REVB_PATCH := eco/revb/revb.patch
# registers whose changed next state the sweep for change points cannot reach
REVB_LISTED := eco/revb/listed.txt
REVB_DIR := build/revb
REVB_SRC := $(REVB_DIR)/src
REVB_CONFIGS := $(TOP) $(TOP)_narrow $(TOP)_fast $(SINGLE_TOP) $(TALL_TOP)
REVB_SOURCES = $(sort $(wildcard rtl/*.sv) $(wildcard tb/*.sv)) design.json $(sort $(wildcard designs/*.json))
REVB_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) \
  $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef))

.PHONY: revb-src $(addprefix revb-,$(REVB_CONFIGS)) revb revb-placed revb-placed-equiv revb-ci-function

# patched copy
# Design files of the copy name its own RTL and bench, and the grade's its
# core period.
$(REVB_SRC)/inputs.sig: FORCE
	@scripts/signature $@ $(REVB_SOURCES) $(REVB_PATCH) $(GRADE_TABLE)

$(REVB_SRC)/files.txt: $(REVB_SRC)/inputs.sig
	@rm -rf $(REVB_SRC)/rtl $(REVB_SRC)/tb $(REVB_SRC)/designs $(REVB_SRC)/*.json $@
	@mkdir -p $(REVB_SRC)/designs
	@cp -r rtl tb $(REVB_SRC)/
	@cp designs/*.json $(REVB_SRC)/designs/
	@cp design.json $(REVB_SRC)/
	@patch -p1 -s -f --no-backup-if-mismatch -d $(REVB_SRC) < $(REVB_PATCH) \
	  || { echo 'revb-src: $(REVB_PATCH) does not apply to rtl/ and tb/'; exit 1; }
	@for file in $(REVB_SRC)/design.json $(REVB_SRC)/designs/*.json; do \
	  jq 'walk(if type == "string" and (startswith("rtl/") or startswith("tb/")) then "$(REVB_SRC)/" + . else . end)' \
	    $$file > $$file.new && mv $$file.new $$file || exit 1; \
	done
	@jq --argjson period "$(FAST_PERIOD_NS)" \
	  '.clocks |= map(if .port == "core_clk" then .period_ns = $$period | .target_ns = $$period else . end)' \
	  $(REVB_SRC)/design.json > $(REVB_SRC)/design_fast.json
	@ls $(REVB_SRC)/rtl/*.sv > $@
	@echo 'revb-src: revision B in $(REVB_SRC)'

revb-src: $(REVB_SRC)/files.txt

# Settings of each configuration: the top, its design file in the copy, the
# environment of synthesis and of the layout stages, and the start layout
# with its spare records.
REVB_TOP_$(TOP) := $(TOP)
REVB_TOP_$(TOP)_narrow := $(TOP)
REVB_TOP_$(TOP)_fast := $(TOP)
REVB_TOP_$(SINGLE_TOP) := $(SINGLE_TOP)
REVB_TOP_$(TALL_TOP) := $(TALL_TOP)
REVB_DESIGN_$(TOP) := $(REVB_SRC)/design.json
REVB_DESIGN_$(TOP)_narrow := $(REVB_SRC)/design.json
REVB_DESIGN_$(TOP)_fast := $(REVB_SRC)/design.json
REVB_DESIGN_$(SINGLE_TOP) := $(REVB_SRC)/designs/$(SINGLE_TOP).json
REVB_DESIGN_$(TALL_TOP) := $(REVB_SRC)/designs/$(TALL_TOP).json
REVB_SYNTH_ENV_$(TOP) :=
REVB_SYNTH_ENV_$(TOP)_narrow :=
REVB_SYNTH_ENV_$(TOP)_fast := UMQ_GRADE=$(FAST_GRADE)
REVB_SYNTH_ENV_$(SINGLE_TOP) = $(SINGLE_ENV)
REVB_SYNTH_ENV_$(TALL_TOP) = $(TALL_ENV)
REVB_FLOW_ENV_$(TOP) := FLOW_DESIGN=$(TOP) FLOW_BUILD=$(BUILD)
REVB_FLOW_ENV_$(TOP)_narrow := FLOW_DESIGN=$(TOP) FLOW_BUILD=$(NARROW_BUILD) FLOW_SETTINGS=eco/narrow/setup.tcl
REVB_FLOW_ENV_$(TOP)_fast := FLOW_DESIGN=$(TOP) FLOW_BUILD=$(FAST_BUILD) FLOW_SETTINGS=$(FAST_SETTINGS) UMQ_GRADE=$(FAST_GRADE)
REVB_FLOW_ENV_$(SINGLE_TOP) := FLOW_DESIGN=$(SINGLE_TOP) FLOW_BUILD=$(SINGLE_BUILD)
REVB_FLOW_ENV_$(TALL_TOP) := FLOW_DESIGN=$(TALL_TOP) FLOW_BUILD=$(TALL_BUILD)
REVB_START_$(TOP) := $(BUILD)/metal/6_metal.odb
REVB_START_$(TOP)_narrow := $(NARROW_BUILD)/metal/6_metal.odb
REVB_START_$(TOP)_fast := $(FAST_BUILD)/eco/6_eco.odb
REVB_START_$(SINGLE_TOP) := $(SINGLE_BUILD)/eco/6_eco.odb
REVB_START_$(TALL_TOP) := $(TALL_BUILD)/eco/6_eco.odb
REVB_LAYOUT_$(TOP) := metal
REVB_LAYOUT_$(TOP)_narrow := narrow-metal
REVB_LAYOUT_$(TOP)_fast := fast-eco
REVB_LAYOUT_$(SINGLE_TOP) := single-eco
REVB_LAYOUT_$(TALL_TOP) := tall-eco
REVB_SPARES_$(TOP) := $(BUILD)/spares/spares.txt
REVB_SPARES_$(TOP)_narrow := $(NARROW_BUILD)/spares/spares.txt
REVB_SPARES_$(TOP)_fast := $(FAST_BUILD)/spares/spares.txt
REVB_SPARES_$(SINGLE_TOP) := $(SINGLE_BUILD)/spares/spares.txt
REVB_SPARES_$(TALL_TOP) := $(TALL_BUILD)/spares/spares.txt
REVB_TAKEN_$(TOP) := $(BUILD)/metal/metal.txt
REVB_TAKEN_$(TOP)_narrow := $(NARROW_BUILD)/metal/metal.txt

REVB_SETTINGS_$(TOP)_narrow := eco/narrow/setup.tcl
REVB_SETTINGS_$(TOP)_fast := $(FAST_SETTINGS)
# The layout library of every configuration, fixed here so that a make of
# another design's views reads the same signature
REVB_LIBRARY := $(sort $(wildcard flow/lib/*.tcl)) flow/stage/common.tcl tools/router_steps.tcl \
  flow/$(TOP)/setup.tcl constraints/$(TOP).grades.tcl

REVB_QUOTE := '

# Cones that join start nets proved equal to theirs instead of copying them
# (eco/revb/share.py), on the narrower revision alone: its utilization band
# of 52 to 54.5% leaves no room for the full copies. The other
# configurations keep the copies with which they were signed off.
REVB_LIBERTY := $(foreach kind,INVBUF SIMPLE AO OA,$(foreach vt,RVT LVT SLVT,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib.gz)))
REVB_SOLVER := z3
REVB_SHARE_$(TOP)_narrow = --share $(NARROW_BUILD)/metal/$(TOP).v --liberty $(REVB_LIBERTY) --solver $(REVB_SOLVER)
REVB_SHARE_INPUTS_$(TOP)_narrow = $(NARROW_BUILD)/metal/$(TOP).v eco/revb/share.py $(REVB_LIBERTY)

# $(call revb_points,START_NETLIST,GOLDEN,OUT_DIR,CHANGE_FILE,ENV,CONE_OPTIONS)
# sweeps for the change points and writes the change file.
define revb_points
	@mkdir -p $(3)
	@$(5) $(call sweep_points,$(1),$(2),$(3)) > $(3).log 2>&1 \
	  || { tail -n 20 $(3).log; echo 'revb: the sweep for change points failed'; exit 1; }
	@python3 eco/revb/cones.py $(2) $(3)/report.json $(4) --lef $(REVB_LEFS) --listed $(REVB_LISTED) $(6)
endef

# One configuration's revision B
# $(1) configuration, $(2) its build folder under build/revb
define revb_config
$(2)/synth/inputs.sig: $(REVB_SRC)/files.txt FORCE
	@SIGNATURE_EXTRA='$(SYNTH_VERSION) $(REVB_TOP_$(1)) $(subst $(REVB_QUOTE),,$(REVB_SYNTH_ENV_$(1)))' scripts/signature $$@ \
	  $$(shell jq -r '.files[]' $(REVB_DESIGN_$(1)) 2>/dev/null) $(FUNC_SDC) $(GRADE_TABLE) /opt/signoff/sdc.tcl tools/synth.tcl

$(2)/synth/$(REVB_TOP_$(1)).v: $(2)/synth/inputs.sig
	rm -rf $(2)/synth/stages
	$(REVB_SYNTH_ENV_$(1)) $$(call synthesize,$(2)/synth,$$(shell jq -r '.files[]' $(REVB_DESIGN_$(1)))) \
	  > $(2)/synth/synth.log 2>&1 || { tail -n 30 $(2)/synth/synth.log; exit 1; }

$(2)/change/inputs.md5: $(2)/synth/$(REVB_TOP_$(1)).v FORCE | $(REVB_LAYOUT_$(1))
	@SIGNATURE_EXTRA='$(EQUIV_VERSION) $(PNR) $(FLOW_THREADS)$(if $(REVB_SHARE_$(1)), $$(shell $(REVB_SOLVER) --version))' \
	  scripts/signature $$@ \
	  $(2)/synth/$(REVB_TOP_$(1)).v $(REVB_START_$(1)) $(REVB_SPARES_$(1)) $(REVB_TAKEN_$(1)) \
	  $(REVB_LIBRARY) $(wildcard flow/$(REVB_TOP_$(1))/setup.tcl) $(REVB_SETTINGS_$(1)) eco/revb/change.tcl eco/revb/cones.py $(REVB_LISTED) \
	  tools/equiv.tcl flow/gds_merge.py $(REVB_SHARE_INPUTS_$(1))

$(2)/change/6_revb.odb: $(2)/change/inputs.md5
	$(call revb_points,$(dir $(REVB_START_$(1)))$(REVB_TOP_$(1)).v,$(2)/synth/$(REVB_TOP_$(1)).v,$(2)/points,$(2)/change.txt,$(REVB_SYNTH_ENV_$(1)),$(REVB_SHARE_$(1)))
	@test -n '$(PNR)' || { echo 'revb: PNR is not set'; exit 1; }
	@rm -f $$@
	@echo 'revb $(1): log in $(2)/change/change.log'
	@$(REVB_FLOW_ENV_$(1)) FLOW_SDC=$(FUNC_SDC) REVB_START=$(REVB_START_$(1)) REVB_CHANGE=$(2)/change.txt \
	  REVB_DIR=$(2)/change REVB_ROUTED=1 REVB_SPARES=$(REVB_SPARES_$(1)) REVB_TAKEN=$(REVB_TAKEN_$(1)) \
	  REVB_SPEF=$(dir $(REVB_START_$(1)))$(REVB_TOP_$(1)).spef \
	  $(PNR) eco/revb/change.tcl > $(2)/change/change.log 2>&1 && test -f $$@ \
	  || { tail -n 40 $(2)/change/change.log; rm -f $$@; exit 1; }
	@grep -E '^(change|scan):' $(2)/change/change.log
	@$(REVB_SYNTH_ENV_$(1)) $$(call prove_netlists,$(2)/change/$(REVB_TOP_$(1)).v,$(2)/synth/$(REVB_TOP_$(1)).v,$(2)/equiv) \
	  > $(2)/equiv.log 2>&1 || { rm -f $$@; tail -n 20 $(2)/equiv.log; echo 'revb $(1): the change is not proved'; exit 1; }
	@echo 'revb $(1): the changed netlist equals revision B synthesis'
	$(LAYOUT_PYTHON) flow/gds_merge.py $(2)/change/$(REVB_TOP_$(1)).def $(2)/change/$(REVB_TOP_$(1)).gds

revb-$(1): $(2)/change/6_revb.odb
endef

$(foreach config,$(REVB_CONFIGS),$(eval $(call revb_config,$(config),$(REVB_DIR)/$(config))))

revb: $(addprefix revb-,$(REVB_CONFIGS))

# CI: the change on the base's placed database with its spares and metal
# revision 1, proved against revision B's synthesis
REVB_PLACED := $(REVB_DIR)/$(TOP)/placed

$(REVB_PLACED)/inputs.md5: $(REVB_DIR)/$(TOP)/synth/$(TOP).v FORCE | metal-placed
	@SIGNATURE_EXTRA='$(EQUIV_VERSION) $(PNR) $(FLOW_THREADS)' scripts/signature $@ \
	  $(REVB_DIR)/$(TOP)/synth/$(TOP).v $(BUILD)/metal_placed/2_metal.odb $(BUILD)/spares/spares.txt \
	  $(BUILD)/metal_placed/metal.txt $(REVB_LIBRARY) eco/revb/change.tcl eco/revb/cones.py $(REVB_LISTED) tools/equiv.tcl

$(REVB_PLACED)/2_revb.odb: $(REVB_PLACED)/inputs.md5
	$(call revb_points,$(BUILD)/metal_placed/$(TOP).v,$(REVB_DIR)/$(TOP)/synth/$(TOP).v,$(REVB_PLACED)/points,$(REVB_PLACED)/change.txt)
	@test -n '$(PNR)' || { echo 'revb: PNR is not set'; exit 1; }
	@rm -f $@
	@$(REVB_FLOW_ENV_$(TOP)) FLOW_SDC=$(FUNC_SDC) REVB_START=$(BUILD)/metal_placed/2_metal.odb \
	  REVB_CHANGE=$(REVB_PLACED)/change.txt REVB_DIR=$(REVB_PLACED) REVB_ROUTED=0 \
	  REVB_SPARES=$(BUILD)/spares/spares.txt REVB_TAKEN=$(BUILD)/metal_placed/metal.txt \
	  $(PNR) eco/revb/change.tcl > $(REVB_PLACED)/change.log 2>&1 && test -f $@ \
	  || { tail -n 40 $(REVB_PLACED)/change.log; rm -f $@; exit 1; }
	@grep -E '^(change|scan):' $(REVB_PLACED)/change.log

revb-placed: $(REVB_PLACED)/2_revb.odb

revb-placed-equiv: $(REVB_PLACED)/2_revb.odb
	@$(call prove_netlists,$(REVB_PLACED)/$(TOP).v,$(REVB_DIR)/$(TOP)/synth/$(TOP).v,$(REVB_PLACED)/equiv) \
	  > $(REVB_PLACED)/equiv.log 2>&1 \
	  || { tail -n 20 $(REVB_PLACED)/equiv.log; echo 'revb-placed-equiv: FAIL'; exit 1; }
	@echo 'revb-placed-equiv: PASS, the placed change equals revision B synthesis'

# sign-off's design and bench checks on revision B's RTL
revb-ci-function: revb-src
	$(SIGNOFF) run signoff/$(TOP)_revb.toml --only lock,design,bench --out build/signoff/$(TOP)_revb.ci -j $(SIGNOFF_JOBS)

# Project checks of each revision B: the configuration's own checks, pointed
# at the changed layout, its chain record and revision B's RTL
REVB_CHECK_MAKE_$(TOP) = $(CHECK_MAKE)
REVB_CHECK_MAKE_$(TOP)_narrow = $(NARROW_CHECK_MAKE)
REVB_CHECK_MAKE_$(TOP)_fast = $(FAST_CHECK_MAKE)
REVB_CHECK_MAKE_$(SINGLE_TOP) = $(SINGLE_CHECK_MAKE)
REVB_CHECK_MAKE_$(TALL_TOP) = $(TALL_CHECK_MAKE)
# check-utilization judges the floorplan's sizing of the start layout, which
# the change keeps, so it stays with the released configuration.
REVB_CHECKS_$(TOP) = $(filter-out check-utilization,$(CHECKS))
REVB_CHECKS_$(TOP)_narrow := check-reset $(filter-out check-utilization,$(NARROW_CHECKS))
REVB_CHECKS_$(TOP)_fast := check-reset $(filter-out check-utilization,$(FAST_CHECKS))
REVB_CHECKS_$(SINGLE_TOP) := $(filter-out check-utilization,$(SINGLE_CHECKS))
REVB_CHECKS_$(TALL_TOP) := $(filter-out check-utilization,$(TALL_CHECKS))
REVB_DEFINE_$(SINGLE_TOP) := $(SINGLE_DEFINE)
REVB_DEFINE_$(TALL_TOP) := $(TALL_DEFINE)

# The crossing bound on every snapshot bit of a changed layout, bits 17 to 32
# new in revision B
REVB_SNAPSHOT_DB ?= $(REVB_DIR)/$(TOP)/change/6_revb.odb
.PHONY: check-snapshot
check-snapshot:
	@mkdir -p $(CHECKS_DIR)
	@REVB_LAYOUT=$(REVB_SNAPSHOT_DB) REVB_REPORT=$(CHECKS_DIR)/snapshot.rpt $(PNR) eco/revb/snapshot_paths.tcl \
	  > $(CHECKS_DIR)/snapshot.log 2>&1; status=$$?; \
	  line=$$(grep -E '^check-snapshot: (PASS|FAIL)' $(CHECKS_DIR)/snapshot.log | tail -n 1); \
	  if [ -n "$$line" ]; then echo "$$line"; else tail -n 20 $(CHECKS_DIR)/snapshot.log; \
	    echo "check-snapshot: ERROR, no verdict, log in $(CHECKS_DIR)/snapshot.log"; exit 1; fi; \
	  [ $$status -eq 0 ] && case "$$line" in *PASS*) ;; *) exit 1 ;; esac

# check-reset simulates revision B's RTL when the checks run for it.
ifneq ($(REVB_RESET_DESIGN),)
RESET_RTL := $(REVB_RESET_DEFINE) $(shell jq -r '.files[]' $(REVB_RESET_DESIGN))
endif

define revb_checks
revb-checks-$(1): revb-src
	@MAKE='$$(REVB_CHECK_MAKE_$(1)) CHECKS_DIR=$(2)/checks \
	  FLOW_CHECK_DEF=$(2)/change/$(REVB_TOP_$(1)).def \
	  FLOW_METAL_RECORD=$$(wildcard $(2)/change/taken.txt) \
	  SCAN_NETLIST=$(2)/change/$(REVB_TOP_$(1)).v SCAN_CHAIN_REPORT=$(2)/change/revb.txt SCAN_METAL_RECORD= \
	  SLVT_NETLIST=$(2)/change/$(REVB_TOP_$(1)).v \
	  CLOCK_DB=$(2)/change/6_revb.odb TALL_OUTLINE_DEF=$(2)/change/$(REVB_TOP_$(1)).def \
	  REVB_SNAPSHOT_DB=$(2)/change/6_revb.odb \
	  REVB_RESET_DESIGN=$(REVB_DESIGN_$(1)) REVB_RESET_DEFINE=$(REVB_DEFINE_$(1))' \
	  checks/run_checks.sh --prefix revb-$(1)- $(2)/checks $$(PENDING) $$(REVB_CHECKS_$(1)) check-snapshot
endef

$(foreach config,$(REVB_CONFIGS),$(eval $(call revb_checks,$(config),$(REVB_DIR)/$(config))))

# Sign-off of each revision B with the project's checks beside it;
# REVB_SIGNOFF_ARGS follows SIGNOFF_ARGS unless given.
REVB_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
.PHONY: revb-signoff $(addprefix revb-signoff-,$(REVB_CONFIGS)) $(addprefix revb-checks-,$(REVB_CONFIGS))

$(addprefix revb-signoff-,$(REVB_CONFIGS)): revb-signoff-%: revb-%
	$(SIGNOFF) run signoff/$*_revb.toml -j $(SIGNOFF_JOBS) $(REVB_SIGNOFF_ARGS)
	@$(MAKE) --no-print-directory revb-checks-$*

revb-signoff:
	@status=0; \
	for config in $(REVB_CONFIGS); do \
	  $(MAKE) --no-print-directory revb-signoff-$$config || status=1; \
	done; exit $$status

# Hand-off views of each revision B, made and read back as the released
# configurations' are, and its abstract against that of its start layout
REVB_HANDOFF_LEF_$(TOP) := build/handoff/$(TOP)/$(TOP).lef
REVB_HANDOFF_LEF_$(TOP)_narrow := $(NARROW_HANDOFF)/$(TOP).lef
REVB_HANDOFF_LEF_$(TOP)_fast := $(FAST_HANDOFF)/$(TOP).lef
REVB_HANDOFF_LEF_$(SINGLE_TOP) := $(SINGLE_HANDOFF)/$(SINGLE_TOP).lef
REVB_HANDOFF_LEF_$(TALL_TOP) := $(TALL_HANDOFF)/$(TALL_TOP).lef
# the release's hand-off folder, for example REVB_REFERENCE_HANDOFF=../release-1.7/build/handoff
REVB_REFERENCE_HANDOFF ?= build/handoff
.PHONY: revb-handoff $(addprefix revb-handoff-,$(REVB_CONFIGS)) revb-compare-abstracts revb-netlist-modules

REVB_HANDOFF_LIBRARY_$(TOP) = $(FLOW_LIBRARY)
REVB_HANDOFF_LIBRARY_$(TOP)_narrow = $(NARROW_LIBRARY)
REVB_HANDOFF_LIBRARY_$(TOP)_fast = $(FAST_LIBRARY)
REVB_HANDOFF_LIBRARY_$(SINGLE_TOP) = $(SINGLE_LIBRARY)
REVB_HANDOFF_LIBRARY_$(TALL_TOP) = $(TALL_LIBRARY)

# The inner make takes the changed database as made: a layout library given
# on its command line would reach the start layout's own stages too, and
# change their signatures.
$(addprefix revb-handoff-,$(REVB_CONFIGS)): revb-handoff-%: revb-%
	@$(REVB_FLOW_ENV_$*) $(MAKE) --no-print-directory -o $(REVB_DIR)/$*/change/6_revb.odb handoff FLOW_DESIGN=$(REVB_TOP_$*) \
	  FLOW_LIBRARY='$(REVB_HANDOFF_LIBRARY_$*)' \
	  FLOW_BUILD=$(REVB_DIR)/$* FLOW_SDC=$(FUNC_SDC) HANDOFF_DIR=build/handoff/$*_revb \
	  FLOW_LAYOUT_DB=$(REVB_DIR)/$*/change/6_revb.odb

revb-handoff: $(addprefix revb-handoff-,$(REVB_CONFIGS))

revb-compare-abstracts:
	@status=0; \
	for config in $(REVB_CONFIGS); do \
	  case $$config in $(SINGLE_TOP)) macro=$(SINGLE_TOP) ;; $(TALL_TOP)) macro=$(TALL_TOP) ;; *) macro=$(TOP) ;; esac; \
	  reference=$(REVB_REFERENCE_HANDOFF)/$$config/$$macro.lef; \
	  echo "$$config revision B against $$reference:"; \
	  $(LAYOUT_PYTHON) flow/compare_abstract.py $$reference build/handoff/$${config}_revb/$$macro.lef \
	    --macro $$macro || status=1; \
	done; exit $$status

revb-netlist-modules:
	@$(CHECK_PYTHON) flow/check_netlist_modules.py build/handoff/$(TOP)_revb/$(TOP).v \
	  build/handoff/$(SINGLE_TOP)_revb/$(SINGLE_TOP).v build/handoff/$(TALL_TOP)_revb/$(TALL_TOP).v

# Picture of the base's change for the documents: new cells, freed spares and
# rerouted wires over the layout, generated by eco/revb/picture.py
.PHONY: revb-picture
revb-picture: revb-$(TOP)
	python3 eco/revb/picture.py $(REVB_DIR)/$(TOP)/change/$(TOP).def $(REVB_DIR)/$(TOP)/change/revb.txt \
	  doc/revb-change.png --lef $(REVB_LEFS)

# The README's picture: the base's revision B as it ships, drawn from the
# changed layout by flow/picture.tcl
.PHONY: revb-doc-picture
revb-doc-picture: revb-$(TOP)
	QT_QPA_PLATFORM=offscreen FLOW_DESIGN=$(TOP) FLOW_BUILD=$(REVB_DIR)/$(TOP) \
	  FLOW_PICTURE_STAGE=change FLOW_PICTURE_WIDTH=640 FLOW_PICTURE=doc/layout-revb.png \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl

# Arrival at each hrdata port on the start layout and on revision B's, side
# by side (latest at SS, earliest at FF, in ps), one session a layout and
# corner
.PHONY: $(addprefix revb-port-delays-,$(REVB_CONFIGS))
$(addprefix revb-port-delays-,$(REVB_CONFIGS)): revb-port-delays-%: revb-%
	@for layout in start change; do for corner in SS FF; do \
	  if [ $$layout = start ]; then db=$(REVB_START_$*); else db=$(REVB_DIR)/$*/change/6_revb.odb; fi; \
	  $(REVB_FLOW_ENV_$*) FLOW_SDC=$(FUNC_SDC) REVB_CORNER=$$corner REVB_LAYOUT=$$db \
	    REVB_REPORT=$(REVB_DIR)/$*/port_delays_$${layout}_$$corner.txt \
	    $(PNR) eco/revb/port_delays.tcl > $(REVB_DIR)/$*/port_delays_$${layout}_$$corner.log 2>&1 \
	    || { tail -n 20 $(REVB_DIR)/$*/port_delays_$${layout}_$$corner.log; exit 1; }; \
	done; done
	@echo 'port, start latest SS, revision B latest SS, start earliest FF, revision B earliest FF (ps)'
	@paste $(REVB_DIR)/$*/port_delays_start_SS.txt $(REVB_DIR)/$*/port_delays_change_SS.txt \
	  $(REVB_DIR)/$*/port_delays_start_FF.txt $(REVB_DIR)/$*/port_delays_change_FF.txt | grep -v '^#' \
	  | awk '{ printf "%-11s %7s %7s %7s %7s\n", $$1, $$2, $$5, $$9, $$12 }'

# Worst setup paths into and out of revision B's new registers and through
# its new cells, from the flow's timer at SS
.PHONY: $(addprefix revb-new-paths-,$(REVB_CONFIGS))
$(addprefix revb-new-paths-,$(REVB_CONFIGS)): revb-new-paths-%: revb-%
	@$(REVB_FLOW_ENV_$*) FLOW_SDC=$(FUNC_SDC) REVB_LAYOUT=$(REVB_DIR)/$*/change/6_revb.odb \
	  REVB_RECORD=$(REVB_DIR)/$*/change/revb.txt $(PNR) eco/revb/new_paths.tcl > $(REVB_DIR)/$*/new_paths.log 2>&1 \
	  || { tail -n 20 $(REVB_DIR)/$*/new_paths.log; exit 1; }
	@grep '^new-paths:' $(REVB_DIR)/$*/new_paths.log

# Where the change moved the clock: the tree's stage delays, core_clk's
# latest and earliest sinks, the port registers and the clock-to-output of
# result_data, result_valid and hrdata, on the start layout and on revision
# B's at one corner (REVB_CORNER, SS unless given), set side by side by
# eco/revb/clock_trace.py
REVB_CORNER ?= SS
.PHONY: $(addprefix revb-clock-trace-,$(REVB_CONFIGS))
$(addprefix revb-clock-trace-,$(REVB_CONFIGS)): revb-clock-trace-%: revb-%
	@for layout in start change; do \
	  if [ $$layout = start ]; then db=$(REVB_START_$*); else db=$(REVB_DIR)/$*/change/6_revb.odb; fi; \
	  $(REVB_FLOW_ENV_$*) FLOW_SDC=$(FUNC_SDC) REVB_CORNER=$(REVB_CORNER) REVB_LAYOUT=$$db \
	    REVB_REPORT=$(REVB_DIR)/$*/clock_trace_$${layout}_$(REVB_CORNER).txt \
	    $(PNR) eco/revb/clock_trace.tcl > $(REVB_DIR)/$*/clock_trace_$${layout}_$(REVB_CORNER).log 2>&1 \
	    || { tail -n 20 $(REVB_DIR)/$*/clock_trace_$${layout}_$(REVB_CORNER).log; exit 1; }; \
	done
	@python3 eco/revb/clock_trace.py $(REVB_DIR)/$*/clock_trace_start_$(REVB_CORNER).txt \
	  $(REVB_DIR)/$*/clock_trace_change_$(REVB_CORNER).txt

# Released revisions B: their final DEF and netlists join the checksums that
# make check-layouts holds (release 1.9)
RELEASED_FILES += $(foreach config,$(REVB_CONFIGS),\
  $(REVB_DIR)/$(config)/change/$(REVB_TOP_$(config)).def $(REVB_DIR)/$(config)/change/$(REVB_TOP_$(config)).v)
layout-checksums check-layouts: revb
