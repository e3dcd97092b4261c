# Testbench runs at the derivative's level, and both tops in lockstep

SINGLE_BENCH_DESIGN := designs/umq_filter_single_log.json
SINGLE_BENCH_RTL := $(shell jq -r '.files[]' $(SINGLE_BENCH_DESIGN))
SINGLE_BENCH_TOP := $(shell jq -r '.bench.top' $(SINGLE_BENCH_DESIGN))
SINGLE_BENCH_FILES := $(shell jq -r '.bench.files[]' $(SINGLE_BENCH_DESIGN))
SINGLE_BENCH_PERIOD := $(shell jq -r '.clocks[0].period_ns' $(SINGLE_BENCH_DESIGN))
SINGLE_BENCH_DEFINES := $(shell jq -r '.bench.defines // {} | to_entries[] | .key + "=" + (.value | tostring)' \
  $(SINGLE_BENCH_DESIGN))
SINGLE_BENCH_RUNS := $(shell jq -r '.bench.plusargs[] | $(RUN_NAME)' $(SINGLE_BENCH_DESIGN))
single_run_args = $(shell jq -r --arg name '$(1)' '.bench.plusargs[] | select(($(RUN_NAME)) == $$name)' \
  $(SINGLE_BENCH_DESIGN))
ifeq ($(strip $(SINGLE_BENCH_RUNS)),)
$(error no bench runs read from $(SINGLE_BENCH_DESIGN))
endif

# $(call run_seconds,START) gives the seconds since START, a date +%s.%N
run_seconds = $$(awk -v start=$(1) -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }')

.PHONY: single-bench lockstep lockstep-full

# Derivative
SINGLE_SIM_DIR := build/umq_filter_single_log/sim
SINGLE_SIM_FILES = $(SINGLE_BENCH_RTL) $(wildcard sim/macros/*.v sim/cells/*.v) $(SINGLE_BENCH_FILES)

single-bench: $(SINGLE_BENCH_RUNS:%=$(SINGLE_SIM_DIR)/%.pass)
	@cat $^
	@echo "single-bench: PASS, $(words $^) runs"

single-sim-%: $(SINGLE_SIM_DIR)/%.pass
	@cat $<

$(SINGLE_SIM_DIR)/inputs.sig: FORCE
	@SIGNATURE_EXTRA='$(SIM_VERSION) $(SINGLE_BENCH_PERIOD) $(SINGLE_BENCH_DEFINES)' scripts/signature $@ \
	  $(SINGLE_SIM_FILES) $(SINGLE_BENCH_DESIGN)

# As for the base, a run passes when the simulator exits 0 and its last line is
# BENCH PASS. The pass file keeps the run's verdict line.
$(SINGLE_SIM_DIR)/%.pass: $(SINGLE_SIM_DIR)/inputs.sig
	@test -n "$(call single_run_args,$*)" || { echo "no run named $* in $(SINGLE_BENCH_DESIGN)"; exit 1; }
	@printf '%s\n' $(SINGLE_SIM_FILES) > $(SINGLE_SIM_DIR)/$*.f
	@args='$(call single_run_args,$*)'; \
	seed=$$(printf '%s\n' $$args | sed -n 's/^+seed=//p'); \
	log=$(SINGLE_SIM_DIR)/$*.log; \
	start=$$(date +%s.%N); \
	status=0; \
	timeout 600 $(call simulate_defined,$(SINGLE_SIM_DIR)/$*.f,$(SINGLE_BENCH_TOP),$${seed:-1},$$args \
	  +period_ns=$(SINGLE_BENCH_PERIOD),$(SINGLE_BENCH_DEFINES)) > $$log 2>&1 || status=$$?; \
	seconds=$(call run_seconds,$$start); \
	if [ $$status -eq 0 ] && tail -n 1 $$log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "single-bench $*: PASS, $$seconds s" > $@; \
	else \
	  tail -n 20 $$log; \
	  echo "single-bench $*: FAIL, exit $$status after $$seconds s, log in $$log"; \
	  exit 1; \
	fi

# Lockstep
# Every run of the main testbench drives umq_lockstep, which holds both tops. A
# run passes when the simulator exits 0, the bench ends with BENCH PASS on the
# base's outputs and the lockstep prints LOCKSTEP PASS when the run ends. A run
# with no lockstep verdict (a build error, a crash or the time-out) is an ERROR.
# Each run's verdict is kept in a file, so that every run is judged before the
# summary line.
LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_SINGLE_RTL ?= $(SINGLE_BENCH_RTL)
LOCKSTEP_FILES = $(RTL_FILES) $(filter-out $(RTL_FILES),$(LOCKSTEP_SINGLE_RTL)) \
  $(wildcard sim/macros/*.v sim/cells/*.v) tests/umq_lockstep.sv $(BENCH_FILES)
# The short run: the directed cases, and the random run with a core and a fabric
# reset in its traffic.
LOCKSTEP_RUNS := directed random-6

lockstep: $(LOCKSTEP_RUNS:%=$(LOCKSTEP_DIR)/%.verdict)
	@$(call lockstep_summary,$@,$^)

lockstep-full: $(BENCH_RUNS:%=$(LOCKSTEP_DIR)/%.verdict)
	@$(call lockstep_summary,$@,$^)

$(LOCKSTEP_DIR)/%.verdict: FORCE
	@rm -f $@
	@mkdir -p $(LOCKSTEP_DIR)
	@args='$(call run_args,$*)'; \
	if [ -z "$$args" ]; then \
	  echo "lockstep $*: ERROR, no run named $* in design.json" | tee $@; \
	  exit 0; \
	fi; \
	printf '%s\n' $(LOCKSTEP_FILES) > $(LOCKSTEP_DIR)/$*.f; \
	seed=$$(printf '%s\n' $$args | sed -n 's/^+seed=//p'); \
	log=$(LOCKSTEP_DIR)/$*.log; \
	start=$$(date +%s.%N); \
	status=0; \
	timeout 600 $(call simulate_defined,$(LOCKSTEP_DIR)/$*.f,$(BENCH_TOP),$${seed:-1},$$args \
	  +period_ns=$(BENCH_PERIOD),UMQ_TOP=umq_lockstep) > $$log 2>&1 || status=$$?; \
	seconds=$(call run_seconds,$$start); \
	lockstep=$$(grep -m 1 '^LOCKSTEP \(PASS\|FAIL\), ' $$log || true); \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && \
	   [ "$${lockstep%%,*}" = 'LOCKSTEP PASS' ]; then \
	  verdict="PASS, $${lockstep#LOCKSTEP PASS, }, $$seconds s"; \
	elif [ -n "$$lockstep" ]; then \
	  first=$$(grep -m 1 -i -E 'differs at|BENCH FAIL|error|assert' $$log || echo "exit $$status"); \
	  verdict="FAIL, $$first, log in $$log"; \
	else \
	  verdict="ERROR, the simulator stopped with exit $$status after $$seconds s and no lockstep verdict, log in $$log"; \
	fi; \
	echo "lockstep $*: $$verdict" | tee $@

# $(call lockstep_summary,TARGET,VERDICT_FILES)
lockstep_summary = runs=0; passed=0; failed=0; missing=0; \
  for file in $(2); do \
    runs=$$((runs + 1)); \
    case "$$(cat $$file 2> /dev/null)" in \
      *": PASS, "*) passed=$$((passed + 1)) ;; \
      *": FAIL, "*) failed=$$((failed + 1)) ;; \
      *) missing=$$((missing + 1)) ;; \
    esac; \
  done; \
  if [ $$missing -gt 0 ]; then \
    echo "$(1): ERROR, $$missing of $$runs runs without a verdict"; exit 1; \
  elif [ $$failed -gt 0 ]; then \
    echo "$(1): FAIL, $$failed of $$runs runs out of lockstep or failed"; exit 1; \
  else \
    echo "$(1): PASS, $$passed of $$runs runs in lockstep"; \
  fi
