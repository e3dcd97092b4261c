# kromeriz-umq: umq_filter from RTL to sign-off

TOP := umq_filter
BUILD := build/$(TOP)
CONFIG := signoff/$(TOP).toml
SIGNOFF := signoff
SIGNOFF_JOBS := 4
# For example --record, which writes the run's figures into runs/signoff.csv
SIGNOFF_ARGS ?=

# Design facts from design.json
RTL_FILES := $(shell jq -r '.files[]' design.json)
BENCH_TOP := $(shell jq -r '.bench.top' design.json)
BENCH_FILES := $(shell jq -r '.bench.files[]' design.json)
BENCH_PERIOD := $(shell jq -r '.clocks[0].period_ns' design.json)
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files read from design.json; jq is needed)
endif

# Run names: the values of a run's plusargs joined by dashes (+test=random
# +seed=2 is random-2), since make takes '=' on its command line for a variable.
RUN_NAME := [splits(" +") | select(length > 0) | ltrimstr("+") | sub(".*="; "")] | join("-")
BENCH_RUNS := $(shell jq -r '.bench.plusargs[] | $(RUN_NAME)' design.json)
run_args = $(shell jq -r --arg name '$(1)' '.bench.plusargs[] | select(($(RUN_NAME)) == $$name)' design.json)

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FUNC_SDC := constraints/$(TOP).func.sdc

include tools/tools.mk
include eco/metal.mk

# The layouts are built from the RTL of release 1.1 (eco/metal.mk).
FLOW_NETLIST := $(LAYOUT_NETLIST)
-include flow/flow.mk
-include model/model.mk
include eco/narrow.mk
include flow/single_log.mk
include flow/tall.mk
include flow/fast.mk
include eco/revb/revb.mk
include flow/drc.mk
include tests/lockstep.mk

# Layout results, as flow/flow.mk writes them
PLACE_NETLIST ?= $(BUILD)/place/$(TOP).v
PLACE_DEF ?= $(BUILD)/place/$(TOP).def
SPARE_NETLIST ?= $(BUILD)/spares/$(TOP).v
SPARE_DEF ?= $(BUILD)/spares/$(TOP).def
METAL_PLACED_NETLIST ?= $(BUILD)/metal_placed/$(TOP).v
FINAL_DEF ?= $(BUILD)/metal/$(TOP).def
FINAL_GDS ?= $(BUILD)/metal/$(TOP).gds
FINAL_NETLIST ?= $(BUILD)/metal/$(TOP).v
FINAL_DB ?= $(BUILD)/metal/6_metal.odb

# Sign-off needs the finished layout with its metal change. The equivalence
# check proves the placed netlist with the same change made on its spare
# cells, or the synthesized one while there is no flow.
ifneq ($(wildcard flow/flow.mk),)
SIGNOFF_NEEDS ?= $(SYNTH_NETLIST) metal
EQUIV_NETLIST ?= $(METAL_PLACED_NETLIST)
EQUIV_NEEDS ?= metal-placed
EARLY_INPUT ?= $(SPARE_DEF)
EARLY_NEEDS ?= spares
else
SIGNOFF_NEEDS ?= $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_NEEDS ?= $(SYNTH_NETLIST)
EARLY_INPUT ?= $(SYNTH_NETLIST)
EARLY_NEEDS ?= $(SYNTH_NETLIST)
endif

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: synth equiv bench signoff base-signoff early ci ci-function ci-mutants ci-early FORCE

# Synthesis
# Each stage depends on a signature of its inputs (scripts/signature), which
# changes with their content and never with a date alone.
synth: $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/summary.txt

# design.json and the derivative's design file list the RTL files by name, so
# a new file must be added to one of them.
LISTED_RTL_FILES := $(RTL_FILES) $(shell jq -r '.files[]' designs/*.json)

$(SYNTH_DIR)/inputs.sig: FORCE
	@test -z '$(filter-out $(LISTED_RTL_FILES),$(wildcard rtl/*.sv))' \
	  || { echo 'no design file lists $(filter-out $(LISTED_RTL_FILES),$(wildcard rtl/*.sv))'; exit 1; }
	@SIGNATURE_EXTRA='$(SYNTH_VERSION)' scripts/signature $@ \
	  $(RTL_FILES) $(FUNC_SDC) constraints/$(TOP).grades.tcl /opt/signoff/sdc.tcl tools/synth.tcl

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sig
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }

# Equivalence with the RTL
# The synthesis of the RTL is proved equal to the RTL. With a flow, the placed
# netlist with the metal change is then proved equal to that synthesis, and
# both together prove the change against the RTL.
EQUIV_STEPS := $(BUILD)/equiv/pass $(if $(filter-out $(SYNTH_NETLIST),$(EQUIV_NETLIST)),$(BUILD)/equiv_metal/pass)

equiv: $(EQUIV_STEPS)

$(BUILD)/equiv/inputs.sig: FORCE | $(SYNTH_NETLIST)
	@SIGNATURE_EXTRA='$(EQUIV_VERSION)' scripts/signature $@ \
	  $(SYNTH_NETLIST) $(RTL_FILES) tools/equiv.tcl

$(BUILD)/equiv/pass: $(BUILD)/equiv/inputs.sig
	$(call prove,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,$(BUILD)/equiv,$(RTL_FILES)) \
	  > $(BUILD)/equiv/equiv.log 2>&1 || { tail -n 30 $(BUILD)/equiv/equiv.log; exit 1; }
	@tail -n 1 $(BUILD)/equiv/equiv.log

$(BUILD)/equiv_metal/inputs.sig: FORCE | $(EQUIV_NEEDS)
	@SIGNATURE_EXTRA='$(EQUIV_VERSION)' scripts/signature $@ \
	  $(EQUIV_NETLIST) $(SYNTH_NETLIST) tools/equiv.tcl

$(BUILD)/equiv_metal/pass: $(BUILD)/equiv_metal/inputs.sig $(BUILD)/equiv/pass
	$(call prove_netlists,$(EQUIV_NETLIST),$(SYNTH_NETLIST),$(BUILD)/equiv_metal) \
	  > $(BUILD)/equiv_metal/equiv.log 2>&1 || { tail -n 30 $(BUILD)/equiv_metal/equiv.log; exit 1; }
	@tail -n 1 $(BUILD)/equiv_metal/equiv.log

# Testbench runs in the simulator
SIM_DIR := $(BUILD)/sim
SIM_FILES = $(RTL_FILES) $(wildcard sim/macros/*.v sim/cells/*.v) $(BENCH_FILES)

bench: $(BENCH_RUNS:%=$(SIM_DIR)/%.pass)

sim-%: $(SIM_DIR)/%.pass
	@tail -n 1 $(SIM_DIR)/$*.log

$(SIM_DIR)/inputs.sig: FORCE
	@SIGNATURE_EXTRA='$(SIM_VERSION) $(BENCH_PERIOD)' scripts/signature $@ $(SIM_FILES) design.json

# A run passes when the simulator exits 0 and its last line is BENCH PASS.
$(SIM_DIR)/%.pass: $(SIM_DIR)/inputs.sig
	@test -n "$(call run_args,$*)" || { echo "no run named $* in design.json"; exit 1; }
	printf '%s\n' $(SIM_FILES) > $(SIM_DIR)/$*.f
	args='$(call run_args,$*)'; \
	seed=$$(printf '%s\n' $$args | sed -n 's/^+seed=//p'); \
	timeout 600 $(call simulate,$(SIM_DIR)/$*.f,$(BENCH_TOP),$${seed:-1},$$args +period_ns=$(BENCH_PERIOD)) \
	  > $(SIM_DIR)/$*.log 2>&1 || { tail -n 20 $(SIM_DIR)/$*.log; exit 1; }
	@tail -n 1 $(SIM_DIR)/$*.log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$*.log \
	  || { tail -n 20 $(SIM_DIR)/$*.log; echo "run $* did not end with BENCH PASS"; exit 1; }
	@touch $@

# Sign-off
SIGNOFF_CHECKS ?= checks

# The base's sign-off run and its checks
base-signoff: $(SIGNOFF_NEEDS)
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(if $(strip $(SIGNOFF_CHECKS)),$(MAKE) --no-print-directory $(SIGNOFF_CHECKS))

# Every level from a clean checkout: the five layouts, the narrower revision
# and revision B on each, then the ten sign-off runs with their project checks.
# One make builds every layout first, so that no two runs ever build the same
# stage, and check-layouts holds the start layouts to their releases. The runs
# then go SIGNOFF_PARALLEL at a time (three of 4 threads fit the 15 cores and
# 48 GB), each with its log in build/signoff-logs, and every verdict is listed
# at the end. SIGNOFF_ARGS reaches every run, for example --release.
SIGNOFF_LAYOUT_JOBS ?= 3
SIGNOFF_PARALLEL ?= 3
SIGNOFF_LOGS := build/signoff-logs
SIGNOFF_INPUTS = $(SIGNOFF_NEEDS) metal-placed narrow-$(NARROW_FINAL) \
  fast-$(FAST_FINAL) $(FAST_NETLIST) $(FAST_DESIGN) \
  single-$(SINGLE_FINAL) $(SINGLE_NETLIST) single-frozen-start \
  tall-$(TALL_FINAL) $(TALL_NETLIST) revb
SIGNOFF_RUNS = base-signoff narrow-signoff fast-signoff single-signoff tall-signoff \
  $(addprefix revb-signoff-,$(REVB_CONFIGS))

signoff:
	@echo "signoff: layouts, $$(date +%T)"
	$(MAKE) --no-print-directory -j$(SIGNOFF_LAYOUT_JOBS) $(SIGNOFF_INPUTS)
	$(MAKE) --no-print-directory check-layouts
	@rm -rf $(SIGNOFF_LOGS)
	@echo "signoff: $(words $(SIGNOFF_RUNS)) runs, $(SIGNOFF_PARALLEL) at a time, $$(date +%T)"
	@$(MAKE) --no-print-directory -k -j$(SIGNOFF_PARALLEL) $(addprefix signoff-log-,$(SIGNOFF_RUNS)); \
	  status=0; \
	  for run in $(SIGNOFF_RUNS); do \
	    log=$(SIGNOFF_LOGS)/$$run.log; \
	    grep -h -E '^SIGNOFF ' $$log 2>/dev/null || echo "$$run: no sign-off verdict, log in $$log"; \
	    grep -h -E '^[a-z_-]*check-[a-z-]+ +(PASS|FAIL|OPEN) ' $$log; \
	    test "$$(cat $(SIGNOFF_LOGS)/$$run.status 2>/dev/null)" = 0 || { echo "$$run: FAIL, log in $$log"; status=1; }; \
	  done; \
	  echo "signoff: ended $$(date +%T), $$([ $$status = 0 ] && echo every run passed || echo a run failed)"; \
	  exit $$status

signoff-log-%:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: $* started $$(date +%T), log in $(SIGNOFF_LOGS)/$*.log"
	@status=0; $(MAKE) --no-print-directory $* > $(SIGNOFF_LOGS)/$*.log 2>&1 || status=$$?; \
	  echo $$status > $(SIGNOFF_LOGS)/$*.status; \
	  echo "signoff: $* ended $$(date +%T) with exit $$status"

early: | $(EARLY_NEEDS)
	$(SIGNOFF) run $(CONFIG) --early $(EARLY_INPUT) --out build/signoff/$(TOP).early -j $(SIGNOFF_JOBS)

# Project checks beside sign-off
# Each ends with a line 'check-NAME: PASS, FAIL or ERROR, figure'. ERROR means
# that the check could not run. 'checks' runs them all and shows a FAIL whose
# name is a key of tb/pending as OPEN.
CHECKS_DIR := $(BUILD)/checks
CHECKS := check-reset check-scan check-floorplan check-utilization check-slvt check-clock
PENDING := tb/pending
CHECK_PYTHON ?= python3
CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAIN_REPORT ?= $(BUILD)/place/place.log
SCAN_METAL_RECORD ?= $(BUILD)/metal/metal.txt
# a define that names another top for the shift and reset benches
SCAN_DEFINE ?=
UTILIZATION_DEF ?= $(SPARE_DEF)
UTILIZATION_TARGET ?= 50.0
UTILIZATION_RATIO ?= 1.6
SLVT_NETLIST ?= $(FINAL_NETLIST)

# The checks judge the layout as it stands. check-floorplan depends on the
# placed metal change in flow/flow.mk, which is marked old here with the
# placement and the spares, so that no check ever runs a layout stage. It
# reads the finished layout with its own metal record, so that the spares are
# seen as they were signed off. The command is kept out of the recipes as a
# variable, so that make -n prints the check runs instead of doing them.
CHECK_MAKE = $(MAKE) --no-print-directory -o $(BUILD)/place/2_place.odb \
  -o $(BUILD)/spares/2_spares.odb -o $(BUILD)/metal_placed/2_metal.odb \
  FLOW_CHECK_DEF=$(FINAL_DEF) FLOW_METAL_RECORD=$(BUILD)/metal/metal.txt

.PHONY: checks check-reset check-scan check-utilization check-slvt check-clock check-cases

checks:
	@MAKE='$(CHECK_MAKE)' checks/run_checks.sh $(CHECKS_DIR) $(PENDING) $(CHECKS)

# $(call sim_verdict,CHECK,LOG,WORD) judges a run whose exit status is in
# $$status: it passes on exit 0 with the line 'WORD PASS', and its figure is
# the line before the verdict.
sim_verdict = figure=$$(grep -B 1 -x '$(3) \(PASS\|FAIL\)' $(2) | head -n 1); \
  if [ $$status -eq 0 ] && grep -qx '$(3) PASS' $(2); then \
    echo "$(1): PASS, $$figure"; \
  elif grep -qx '$(3) FAIL' $(2); then \
    grep -m 10 -i 'error' $(2); echo "$(1): FAIL, $$figure"; exit 1; \
  else \
    tail -n 20 $(2); echo "$(1): ERROR, the simulator stopped with exit $$status, log in $(2)"; exit 1; \
  fi

RESET_RTL ?= $(RTL_FILES)
RESET_FILES = $(RESET_RTL) $(wildcard sim/macros/*.v) sim/cells/ICGx1_ASAP7_75t_R.v \
  checks/reset_x_tb.sv

check-reset:
	@mkdir -p $(CHECKS_DIR)
	@status=0; timeout 600 $(call simulate_four_state,$(RESET_FILES),reset_x_tb,1) \
	  > $(CHECKS_DIR)/reset.log 2>&1 || status=$$?; \
	  $(call sim_verdict,check-reset,$(CHECKS_DIR)/reset.log,RESET-X)

# Chain lengths and inversions come from the netlist, checked against the
# chain report of the placement. The flop that the metal record puts into a
# chain makes that chain one longer.
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_ARGS = $$(cat $(SCAN_DIR)/chains.args)

check-scan:
	@test -n '$(CELL_MODELS)' || { echo 'check-scan: ERROR, no cell models under $(FLOW_HOME)'; exit 1; }
	@$(CHECK_PYTHON) checks/scan_prepare.py $(SCAN_NETLIST) $(SCAN_CHAIN_REPORT) $(SCAN_DIR) \
	  $(CELL_MODELS) $(if $(SCAN_METAL_RECORD),--metal-record $(SCAN_METAL_RECORD))
	@printf '%s\n' $(SCAN_DEFINE) $(SCAN_NETLIST) $(SCAN_DIR)/flavors.v $(wildcard sim/macros/*.v) \
	  sim/cells/ICGx1_ASAP7_75t_R.v checks/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@status=0; timeout 600 $(call simulate_netlist,$(SCAN_DIR)/files.f,$(CELL_MODELS),scan_shift_tb,$(SCAN_ARGS)) \
	  > $(SCAN_DIR)/shift.log 2>&1 || status=$$?; \
	  $(call sim_verdict,check-scan,$(SCAN_DIR)/shift.log,SCAN-SHIFT)

check-utilization:
	@CHECK_DEF=$(UTILIZATION_DEF) UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
	  UTILIZATION_RATIO=$(UTILIZATION_RATIO) FLOW_THREADS=1 \
	  $(OPENROAD) -exit -no_splash checks/utilization.tcl

check-slvt:
	@$(CHECK_PYTHON) checks/slvt_share.py $(SLVT_NETLIST)

# core_clk insertion delay, skew and port register spread at SS and FF, one
# session a corner. A corner that ends without a verdict is an ERROR.
CLOCK_DB ?= $(FINAL_DB)

check-clock:
	@mkdir -p $(CHECKS_DIR)
	@verdict=PASS; figures=; \
	for corner in SS FF; do \
	  log=$(CHECKS_DIR)/clock-$$corner.log; \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner $(PNR) checks/clock_report.tcl > $$log 2>&1; \
	  sed -n '/^clock report/,$$p' $$log | grep -v '^clock [A-Z]*: '; \
	  line=$$(grep -E '^clock [A-Z]+: (PASS|FAIL|ERROR)' $$log | tail -n 1); \
	  case "$$line" in \
	    *": PASS, "*) ;; \
	    *": FAIL, "*) [ $$verdict = ERROR ] || verdict=FAIL ;; \
	    *": ERROR, "*) verdict=ERROR ;; \
	    *) verdict=ERROR; line="clock $$corner: no verdict, log in $$log" ;; \
	  esac; \
	  figures="$$figures$${figures:+; }$${line#clock }"; \
	done; \
	echo "check-clock: $$verdict, $$figures"; [ $$verdict = PASS ]

# Bad inputs
# Each case in tests/cases copies a real input of the base or narrow layout,
# breaks it and runs one check on the copy, which must end in that check's
# FAIL with the rule the case names. A PASS or an ERROR fails the case.
CASES_DIR := build/check-cases
CASE_INPUTS = RTL_FILES='$(RTL_FILES)' SCAN_NETLIST=$(SCAN_NETLIST) PLACE_DEF=$(PLACE_DEF) \
  SPARE_DEF=$(SPARE_DEF) FINAL_DEF=$(FINAL_DEF) \
  UTILIZATION_DEF=$(UTILIZATION_DEF) SLVT_NETLIST=$(SLVT_NETLIST) CLOCK_DB=$(CLOCK_DB) \
  CLOCK_SPEF=$(dir $(CLOCK_DB))$(TOP).spef NARROW_BUILD=$(NARROW_BUILD) PNR='$(PNR)'

check-cases:
	@$(CASE_INPUTS) CHECK_MAKE='$(CHECK_MAKE)' tests/run_cases.sh $(CASES_DIR) \
	  $(sort $(wildcard tests/cases/*.sh))

# Continuous integration
ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/$(TOP).ci -j $(SIGNOFF_JOBS)

ci-mutants:
	$(SIGNOFF) run $(CONFIG) --only coverage,mutants --out build/signoff/$(TOP).ci-mutants -j $(SIGNOFF_JOBS)

ci-early: spares
	$(SIGNOFF) run $(CONFIG) --early $(SPARE_DEF) --out build/signoff/$(TOP).ci-early -j $(SIGNOFF_JOBS)

# Each step stops CI on failure, and the last line counts the steps.
CI_STEPS := ci-function ci-mutants synth layout-synth place spares metal-placed equiv ci-early \
  check-floorplan fast-synth fast-place fast-spares fast-equiv fast-early fast-check-floorplan \
  single-ci-function lockstep single-synth single-place single-spares single-equiv single-early \
  single-check-floorplan tall-ci-function tall-synth tall-place tall-spares tall-equiv tall-early \
  tall-check-floorplan tall-ci-outline revb-ci-function revb-placed revb-placed-equiv

ci: check-tools
	@passed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "ci: step $$step failed"; \
	    echo "ci: $$passed passed, 1 failed"; \
	    exit 1; \
	  fi; \
	done; \
	echo "ci: $$passed passed, 0 failed"

FORCE:
