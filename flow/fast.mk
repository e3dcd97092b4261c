# umq_filter at 1.2 GHz: a layout of its own of the shipped RTL, in the base's
# outline and pins
#
# The grade runs the stages of flow/flow.mk on a folder of its own, with the
# core period and port budgets of the grade 'fast' from the grade table
# (constraints/umq_filter.grades.tcl) and the settings of flow/umq_filter/fast.tcl
# on top of the design's. It starts from a synthesis of rtl/ at the grade's
# period and has no metal change.

FAST_GRADE := fast
FAST_BUILD := build/$(TOP)_fast
FAST_SYNTH_DIR := $(FAST_BUILD)/synth
FAST_NETLIST := $(FAST_SYNTH_DIR)/$(TOP).v
FAST_CONFIG := signoff/$(TOP)_fast.toml
FAST_SETTINGS := flow/$(TOP)/fast.tcl
FAST_HANDOFF := build/handoff/$(TOP)_fast
GRADE_TABLE := constraints/$(TOP).grades.tcl
FAST_LIBRARY = $(FLOW_LIBRARY) $(FAST_SETTINGS)

# The stage that sign-off, the checks and the hand-off read. The routed
# grade met hold at FF by 4 ps only, on scan-in paths that the repair before
# detailed routing had taken to its margin, so an ECO round on the finished
# layout repairs hold again on the extracted parasitics.
FAST_FINAL ?= eco
FAST_FINAL_DB = $(FAST_BUILD)/$(FAST_FINAL)/$(if $(filter finish,$(FAST_FINAL)),5_finish,6_$(FAST_FINAL)).odb

# $(call grade_value,GRADE,KEY) reads one value of the grade table.
grade_value = $(shell echo 'source $(GRADE_TABLE); puts [umq_grade_value $(1) $(2)]' | tclsh)

.PHONY: fast-synth fast-floorplan fast-place fast-spares fast-cts fast-route fast-finish fast-eco \
  fast-handoff fast-equiv fast-early fast-check-floorplan fast-checks fast-signoff fast-design \
  fast-layout-picture

# synthesis of the shipped RTL at the grade's period
$(FAST_SYNTH_DIR)/inputs.sig: FORCE
	@SIGNATURE_EXTRA='$(SYNTH_VERSION) $(FAST_GRADE)' scripts/signature $@ \
	  $(RTL_FILES) $(FUNC_SDC) $(GRADE_TABLE) /opt/signoff/sdc.tcl tools/synth.tcl

$(FAST_NETLIST): $(FAST_SYNTH_DIR)/inputs.sig
	rm -rf $(FAST_SYNTH_DIR)/stages
	UMQ_GRADE=$(FAST_GRADE) $(call synthesize,$(FAST_SYNTH_DIR),$(RTL_FILES)) \
	  > $(FAST_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(FAST_SYNTH_DIR)/synth.log; exit 1; }

fast-synth: $(FAST_NETLIST)
	@cat $(FAST_SYNTH_DIR)/summary.txt

# The grade's design description: design.json with the grade's core period,
# which the bench and the workload run apply. Written by make from the grade
# table, never committed.
FAST_DESIGN := $(FAST_BUILD)/design.json
FAST_PERIOD_NS = $(shell echo 'source $(GRADE_TABLE); puts [expr {[umq_grade_value $(FAST_GRADE) core_period] / 1000.0}]' | tclsh)

$(FAST_DESIGN): design.json $(GRADE_TABLE)
	@mkdir -p $(dir $@)
	@period='$(FAST_PERIOD_NS)'; test -n "$$period" || { echo 'fast: no core period in $(GRADE_TABLE)'; exit 1; }; \
	  jq --argjson period "$$period" \
	    '.clocks |= map(if .port == "core_clk" then .period_ns = $$period | .target_ns = $$period else . end)' \
	    design.json > $@.new && mv $@.new $@
	@echo "fast: $@ with core_clk at $(FAST_PERIOD_NS) ns"

fast-design: $(FAST_DESIGN)

# layout stages, run by flow/flow.mk on the grade's folder
FAST_MAKE = UMQ_GRADE=$(FAST_GRADE) FLOW_SETTINGS=$(FAST_SETTINGS) $(MAKE) --no-print-directory \
  FLOW_BUILD=$(FAST_BUILD) FLOW_NETLIST=$(FAST_NETLIST) FLOW_LIBRARY='$(FAST_LIBRARY)' \
  HANDOFF_DIR=$(FAST_HANDOFF) FLOW_LAYOUT_DB=$(FAST_FINAL_DB)

fast-floorplan fast-place fast-spares fast-cts fast-route fast-finish fast-eco: $(FAST_NETLIST)
	@$(FAST_MAKE) $(@:fast-%=%)

fast-handoff: $(FAST_NETLIST)
	@$(FAST_MAKE) handoff

fast-layout-picture: $(FAST_NETLIST)
	@$(FAST_MAKE) layout-picture FLOW_PICTURE_STAGE=$(FAST_FINAL)

# equivalence: the grade's synthesis against the RTL, then its placed netlist
# with spares against that synthesis
FAST_SPARE_NETLIST := $(FAST_BUILD)/spares/$(TOP).v

$(FAST_BUILD)/equiv/inputs.sig: FORCE | $(FAST_NETLIST)
	@SIGNATURE_EXTRA='$(EQUIV_VERSION)' scripts/signature $@ \
	  $(FAST_NETLIST) $(RTL_FILES) tools/equiv.tcl

$(FAST_BUILD)/equiv/pass: $(FAST_BUILD)/equiv/inputs.sig
	$(call prove,$(FAST_NETLIST),$(FAST_SYNTH_DIR)/stages,$(FAST_BUILD)/equiv,$(RTL_FILES)) \
	  > $(FAST_BUILD)/equiv/equiv.log 2>&1 || { tail -n 30 $(FAST_BUILD)/equiv/equiv.log; exit 1; }
	@tail -n 1 $(FAST_BUILD)/equiv/equiv.log

$(FAST_BUILD)/equiv_placed/inputs.sig: FORCE | fast-spares
	@SIGNATURE_EXTRA='$(EQUIV_VERSION)' scripts/signature $@ \
	  $(FAST_SPARE_NETLIST) $(FAST_NETLIST) tools/equiv.tcl

$(FAST_BUILD)/equiv_placed/pass: $(FAST_BUILD)/equiv_placed/inputs.sig $(FAST_BUILD)/equiv/pass
	$(call prove_netlists,$(FAST_SPARE_NETLIST),$(FAST_NETLIST),$(FAST_BUILD)/equiv_placed) \
	  > $(FAST_BUILD)/equiv_placed/equiv.log 2>&1 || { tail -n 30 $(FAST_BUILD)/equiv_placed/equiv.log; exit 1; }
	@tail -n 1 $(FAST_BUILD)/equiv_placed/equiv.log

fast-equiv: $(FAST_BUILD)/equiv/pass $(FAST_BUILD)/equiv_placed/pass

# early sign-off of the placed grade, constraints read with its period
fast-early: fast-spares $(FAST_DESIGN)
	$(SIGNOFF) run $(FAST_CONFIG) --early $(FAST_BUILD)/spares/$(TOP).def \
	  --out build/signoff/$(TOP)_fast.early -j $(SIGNOFF_JOBS)

# floorplan, spare and scan rules on the placed grade, whose spares are all
# free
fast-check-floorplan: fast-spares
	@$(FAST_MAKE) check-floorplan FLOW_CHECK_DEF=$(FAST_BUILD)/spares/$(TOP).def \
	  FLOW_METAL_RECORD= FLOW_CHECK_NEEDS=$(FAST_BUILD)/spares/2_spares.odb

# project checks on the finished grade
# check-reset simulates the RTL, which all layouts share, so it runs with the
# base's checks alone. The grade has its own placement and chains, and no
# metal record. A miss of the grade stands open under its name with the
# prefix fast- in tb/pending.
FAST_CHECKS := check-scan check-floorplan check-utilization check-slvt check-clock
FAST_CHECKS_DIR := $(FAST_BUILD)/checks

FAST_CHECK_MAKE = $(MAKE) --no-print-directory UMQ_GRADE=$(FAST_GRADE) \
  -o $(FAST_BUILD)/place/2_place.odb -o $(FAST_BUILD)/spares/2_spares.odb \
  FLOW_CHECK_DEF=$(FAST_BUILD)/$(FAST_FINAL)/$(TOP).def FLOW_METAL_RECORD= \
  FLOW_CHECK_NEEDS=$(FAST_BUILD)/spares/2_spares.odb \
  CHECKS_DIR=$(FAST_CHECKS_DIR) FLOW_BUILD=$(FAST_BUILD) FLOW_SETTINGS=$(FAST_SETTINGS) \
  SCAN_NETLIST=$(FAST_BUILD)/$(FAST_FINAL)/$(TOP).v SCAN_CHAIN_REPORT=$(FAST_BUILD)/place/place.log \
  SCAN_METAL_RECORD= UTILIZATION_DEF=$(FAST_BUILD)/spares/$(TOP).def \
  SLVT_NETLIST=$(FAST_BUILD)/$(FAST_FINAL)/$(TOP).v CLOCK_DB=$(FAST_FINAL_DB)

fast-checks:
	@MAKE='$(FAST_CHECK_MAKE)' checks/run_checks.sh --prefix fast- $(FAST_CHECKS_DIR) \
	  $(PENDING) $(FAST_CHECKS)

# The grade's sign-off compares its pins and outline with the base's metal
# layout. It takes the release bars only once it has closed: FAST_SIGNOFF_ARGS
# follows SIGNOFF_ARGS unless given.
FAST_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

fast-signoff: fast-$(FAST_FINAL) $(FAST_NETLIST) $(FAST_DESIGN) metal
	$(SIGNOFF) run $(FAST_CONFIG) -j $(SIGNOFF_JOBS) $(FAST_SIGNOFF_ARGS)
	@$(MAKE) --no-print-directory fast-checks

# The 1.06 GHz layouts must not move with the scripts that they share with
# the grade: their finished and metal DEF and netlist keep release 1.2's
# checksums, which flow/released_layouts.md5 holds (written by make
# layout-checksums from a build equal to release 1.2's).
RELEASED_LAYOUTS := flow/released_layouts.md5
RELEASED_FILES := $(foreach build,$(BUILD) $(NARROW_BUILD),$(foreach stage,finish metal,\
  $(build)/$(stage)/$(TOP).def $(build)/$(stage)/$(TOP).v))

.PHONY: layout-checksums check-layouts
layout-checksums: metal narrow-metal
	@{ echo '# Generated by make layout-checksums (flow/fast.mk): md5 of the finished and'; \
	   echo '# metal DEF and netlist of the base and the narrower revision, release 1.2'; \
	   md5sum $(RELEASED_FILES); } > $(RELEASED_LAYOUTS)
	@cat $(RELEASED_LAYOUTS)

check-layouts: metal narrow-metal
	@grep -v '^#' $(RELEASED_LAYOUTS) | md5sum --quiet -c - \
	  && echo 'check-layouts: PASS, $(words $(RELEASED_FILES)) files equal release 1.2' \
	  || { echo 'check-layouts: FAIL, a 1.06 GHz layout moved from release 1.2'; exit 1; }
