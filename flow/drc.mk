# DRC beyond the sign-off run's sample
# Sign-off's DRC runs the deck on a draw of the die's windows. The sweep
# makes further draws of each configuration, one sign-off run a seed, and
# prints only their verdicts. drc-windows lists the windows that each draw
# checked, and drc-full runs the kit flow's deck on the whole die of each.

DRC_SWEEP_DIR := build/drc-sweep
DRC_SWEEP_JOBS ?= 4

# Configurations
# A configuration takes its name in DRC_CONFIGS and its DRC_GDS_, DRC_NAME_
# and DRC_SEEDS_ lines. Its draws run signoff/NAME.toml, and the DEF that
# they read lies beside the GDS. The target that builds its layout goes in
# DRC_LAYOUTS.
DRC_CONFIGS := $(TOP) $(TOP)_narrow $(TOP)_fast $(SINGLE_TOP) $(TALL_TOP)
DRC_GDS_$(TOP) := $(BUILD)/metal/$(TOP).gds
DRC_GDS_$(TOP)_narrow := $(NARROW_BUILD)/metal/$(TOP).gds
DRC_GDS_$(TOP)_fast := $(FAST_BUILD)/$(FAST_FINAL)/$(TOP).gds
DRC_GDS_$(SINGLE_TOP) := $(SINGLE_BUILD)/$(SINGLE_FINAL)/$(SINGLE_TOP).gds
DRC_GDS_$(TALL_TOP) := $(TALL_BUILD)/$(TALL_FINAL)/$(TALL_TOP).gds
# sign-off's names of the configurations, which name its default run folders
DRC_NAME_$(TOP) := $(TOP)
DRC_NAME_$(TOP)_narrow := $(TOP)-narrow
DRC_NAME_$(TOP)_fast := $(TOP)_fast
DRC_NAME_$(SINGLE_TOP) := $(SINGLE_TOP)
DRC_NAME_$(TALL_TOP) := $(TALL_TOP)

# Seeds of each configuration's draws, picked by the windows that they add
# (runs/drc-1.rst)
DRC_SEEDS_$(TOP) := 15 28 10 6
DRC_SEEDS_$(TOP)_narrow := 8 13 10 15
DRC_SEEDS_$(TOP)_fast := 15 29 8 18
# The derivatives' draws take the grade's first two seeds, not picked for
# them.
DRC_SEEDS_$(SINGLE_TOP) := 15 29
DRC_SEEDS_$(TALL_TOP) := 15 29

# Revision B of each configuration, on its changed layout, with the first
# two seeds of the configuration that it starts from
DRC_CONFIGS += $(addsuffix _revb,$(REVB_CONFIGS))
$(foreach config,$(REVB_CONFIGS),$(eval DRC_GDS_$(config)_revb := $(REVB_DIR)/$(config)/change/$(REVB_TOP_$(config)).gds))
$(foreach config,$(REVB_CONFIGS),$(eval DRC_NAME_$(config)_revb := $(DRC_NAME_$(config))-revb))
$(foreach config,$(REVB_CONFIGS),$(eval DRC_SEEDS_$(config)_revb := $(wordlist 1,2,$(DRC_SEEDS_$(config)))))

DRC_DRAWS := $(foreach config,$(DRC_CONFIGS),$(addprefix $(config)-seed,$(DRC_SEEDS_$(config))))
$(foreach config,$(DRC_CONFIGS),$(eval DRC_DRAW_DIRS_$(config) := \
  $(addprefix $(DRC_SWEEP_DIR)/$(config)-seed,$(DRC_SEEDS_$(config)))))
DRC_LAYOUTS := metal narrow-metal fast-$(FAST_FINAL) $(FAST_DESIGN) single-$(SINGLE_FINAL) tall-$(TALL_FINAL) \
  $(addprefix revb-,$(REVB_CONFIGS))
drc_config = $(word 1,$(subst -seed, ,$(1)))
drc_seed = $(word 2,$(subst -seed, ,$(1)))

# A draw is a file target: DRAW.passed is written only when the draw passed,
# and DRAW.md5 signs the GDS, the DEF beside it, the configuration and the
# sign-off version, so a draw is made again when their content changes. The
# signature and the stamp sit beside the draw's folder because sign-off
# empties its --out folder.
DRC_SIGNOFF_VERSION = $(shell $(SIGNOFF) --version 2>/dev/null)

.PHONY: drc-sweep drc-windows drc-full $(addprefix drc-draw-,$(DRC_DRAWS))
drc-sweep: $(addprefix drc-draw-,$(DRC_DRAWS))
	@for draw in $(DRC_DRAWS); do \
	  printf '%-28s %s\n' "$$draw" "$$(tail -n 1 $(DRC_SWEEP_DIR)/$$draw.log | cut -d'(' -f1)"; \
	done

$(addprefix drc-draw-,$(DRC_DRAWS)): drc-draw-%: $(DRC_SWEEP_DIR)/%.passed

$(DRC_DRAWS:%=$(DRC_SWEEP_DIR)/%.md5): $(DRC_SWEEP_DIR)/%.md5: FORCE | $(DRC_LAYOUTS)
	@SIGNATURE_EXTRA='$(DRC_SIGNOFF_VERSION) seed $(call drc_seed,$*)' scripts/signature $@ \
	  $(DRC_GDS_$(call drc_config,$*)) $(basename $(DRC_GDS_$(call drc_config,$*))).def \
	  signoff/$(call drc_config,$*).toml

# A draw passes when sign-off passes its drc check: an --only run ends in
# SIGNOFF PARTIAL with it passed, and in SIGNOFF FAIL otherwise.
$(DRC_DRAWS:%=$(DRC_SWEEP_DIR)/%.passed): $(DRC_SWEEP_DIR)/%.passed: $(DRC_SWEEP_DIR)/%.md5
	@rm -f $@
	@$(SIGNOFF) run signoff/$(call drc_config,$*).toml --only drc --seed $(call drc_seed,$*) \
	  -j $(DRC_SWEEP_JOBS) --out $(DRC_SWEEP_DIR)/$* > $(DRC_SWEEP_DIR)/$*.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR) +drc' $(DRC_SWEEP_DIR)/$*.log; tail -n 1 $(DRC_SWEEP_DIR)/$*.log; \
	  [ $$status -eq 0 ] && grep -q '^SIGNOFF PARTIAL .*1 passed' $(DRC_SWEEP_DIR)/$*.log
	@touch $@

# Windows of each configuration that the draws checked, the sign-off run's
# own draw (build/signoff/NAME) first where it has been made
drc-windows:
	@status=0; $(foreach config,$(DRC_CONFIGS),\
	  $(LAYOUT_PYTHON) flow/drc_windows.py $(config) $(DRC_SWEEP_DIR)/$(config).windows \
	    $(wildcard build/signoff/$(DRC_NAME_$(config))) $(DRC_DRAW_DIRS_$(config)) || status=1;) \
	  exit $$status

# The kit flow's deck on every window of each die, the stand-in for the
# windows that no draw reaches. Each window is cut with a margin of 1 um,
# as the draws' clips are, and checked in a run-time copy of the deck on one
# thread. Only markers that touch the window itself count. Its markers are
# judged against the rules that the sweep's draws leave unjudged.
DRC_FULL_DIR := build/drc-full
DRC_FULL_JOBS ?= 8
DRC_DECK := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc

drc-full: $(addprefix check-drc-full-,$(DRC_CONFIGS))

$(DRC_FULL_DIR)/asap7.lydrc: $(DRC_DECK)
	@mkdir -p $(DRC_FULL_DIR)
	sed 's/^threads([0-9]*)/threads(1)/' $< > $@
	@grep -q '^threads(1)' $@ || { echo 'drc-full: $< has no thread setting to change'; rm -f $@; exit 1; }

# A die is checked again when its GDS, the deck or the script changes.
$(addprefix $(DRC_FULL_DIR)/,$(addsuffix /inputs.md5,$(DRC_CONFIGS))): $(DRC_FULL_DIR)/%/inputs.md5: \
    $(DRC_FULL_DIR)/asap7.lydrc FORCE | $(DRC_LAYOUTS)
	@SIGNATURE_EXTRA='klayout' scripts/signature $@ $(DRC_GDS_$*) $(DRC_FULL_DIR)/asap7.lydrc flow/drc_full.py

$(DRC_FULL_DIR)/%/checked: $(DRC_FULL_DIR)/%/inputs.md5
	rm -rf $(DRC_FULL_DIR)/$*/clips $(DRC_FULL_DIR)/$*/reports $@
	$(LAYOUT_PYTHON) flow/drc_full.py clip $* $(DRC_GDS_$*) $(DRC_FULL_DIR)/$*
	mkdir -p $(DRC_FULL_DIR)/$*/reports
	@# The deck can report an error and still exit 0, so each report must exist.
	cd $(DRC_FULL_DIR)/$* && ls clips | sed 's/\.gds$$//' | xargs -P $(DRC_FULL_JOBS) -I@ \
	  sh -c 'klayout -b -r $(CURDIR)/$(DRC_FULL_DIR)/asap7.lydrc -rd in_gds=$$PWD/clips/@.gds \
	    -rd report_file=$$PWD/reports/@.lyrdb > reports/@.log 2>&1 && test -s reports/@.lyrdb \
	    || { echo "drc-full: deck failed on @, see reports/@.log"; exit 255; }'
	touch $@

# The judgement reads the rules that the die's sweep draws leave unjudged,
# so it waits for those draws. DRC_FULL_FOLDER judges another folder, as the
# bad-input case does.
.PHONY: $(addprefix check-drc-full-,$(DRC_CONFIGS))
$(foreach config,$(DRC_CONFIGS),$(eval check-drc-full-$(config): $(DRC_DRAW_DIRS_$(config):%=%.passed)))
$(addprefix check-drc-full-,$(DRC_CONFIGS)): check-drc-full-%: $(DRC_FULL_DIR)/%/checked
	@folder=$(or $(DRC_FULL_FOLDER),$(DRC_FULL_DIR)/$*); \
	  $(LAYOUT_PYTHON) flow/drc_full.py judge $* $$folder $$folder/rules.txt $(DRC_DRAW_DIRS_$*)

# The latch-up rule needs 30 um of context, so it runs on the whole die in a
# run-time copy of the deck that keeps every layer and drops every other rule.
.PHONY: drc-full-lup
drc-full-lup: $(addprefix $(DRC_FULL_DIR)/lup_,$(addsuffix .lyrdb,$(DRC_CONFIGS)))
	@for config in $(DRC_CONFIGS); do \
	  count=$$(grep -c "<category>'ACTIVE.LUP.1'</category>" $(DRC_FULL_DIR)/lup_$$config.lyrdb); \
	  if [ "$$count" -eq 0 ]; then echo "drc-full-lup-$$config: PASS, no ACTIVE.LUP.1 marker on the whole die"; \
	  else echo "drc-full-lup-$$config: FAIL, $$count ACTIVE.LUP.1 markers on the whole die"; status=1; fi; \
	done; exit $${status:-0}

$(DRC_FULL_DIR)/lup.lydrc: $(DRC_DECK)
	@mkdir -p $(DRC_FULL_DIR)
	awk '!/\.output\(/ || /ACTIVE\.LUP\.1/' $< | sed 's/^threads([0-9]*)/threads(4)/' > $@
	@[ "$$(grep -c '\.output(' $@)" -eq 2 ] || { echo 'drc-full-lup: $< has not two ACTIVE.LUP.1 outputs'; rm -f $@; exit 1; }

$(DRC_FULL_DIR)/lup_%.lyrdb: $(DRC_FULL_DIR)/lup.lydrc $(DRC_FULL_DIR)/%/inputs.md5
	klayout -b -r $(CURDIR)/$(DRC_FULL_DIR)/lup.lydrc -rd in_gds=$(CURDIR)/$(DRC_GDS_$*) \
	  -rd report_file=$(CURDIR)/$@.part > $(DRC_FULL_DIR)/lup_$*.log 2>&1 && test -s $@.part \
	  || { tail -n 20 $(DRC_FULL_DIR)/lup_$*.log; exit 1; }
	mv $@.part $@

# The latch-up rule on tiles of at most 50 um, each clipped with 32 um of
# context, on one thread a tile (flow/lup_tiles.py). Only markers that reach
# into a tile itself count. GNU time records each tile's run.
# A tile's run is capped at DRC_LUP_TILE_GB of address space and
# DRC_LUP_TILE_SECONDS, because an inner tile grows by about 1 GB a minute in
# the rule and would take the machine's memory with eight of them at once. A
# tile stopped by either cap is judged an error. The deck ignores SIGTERM
# while it works, so timeout follows with SIGKILL.
DRC_LUP_DIR := build/drc-lup
DRC_LUP_JOBS ?= 8
DRC_LUP_TILE_GB ?= 4
DRC_LUP_TILE_SECONDS ?= 3600

.PHONY: drc-lup $(addprefix drc-lup-,$(DRC_CONFIGS))
drc-lup: $(addprefix drc-lup-,$(DRC_CONFIGS))

$(DRC_LUP_DIR)/lup.lydrc: $(DRC_DECK)
	@mkdir -p $(DRC_LUP_DIR)
	awk '!/\.output\(/ || /ACTIVE\.LUP\.1/' $< | sed 's/^threads([0-9]*)/threads(1)/' > $@
	@[ "$$(grep -c '\.output(' $@)" -eq 2 ] && grep -q '^threads(1)' $@ \
	  || { echo 'drc-lup: $< has not two ACTIVE.LUP.1 outputs and a thread setting'; rm -f $@; exit 1; }

$(addprefix $(DRC_LUP_DIR)/,$(addsuffix /inputs.md5,$(DRC_CONFIGS))): $(DRC_LUP_DIR)/%/inputs.md5: \
    $(DRC_LUP_DIR)/lup.lydrc FORCE | $(DRC_LAYOUTS)
	@SIGNATURE_EXTRA='klayout $(DRC_LUP_TILE_GB) $(DRC_LUP_TILE_SECONDS)' scripts/signature $@ $(DRC_GDS_$*) \
	  $(DRC_LUP_DIR)/lup.lydrc flow/lup_tiles.py

# A tile that fails leaves its status, and the judgement ends in ERROR on it.
# The deck is not run again until the die, the deck or the caps change, since
# it would stop at the same place.
$(DRC_LUP_DIR)/%/ran: $(DRC_LUP_DIR)/%/inputs.md5
	rm -rf $(DRC_LUP_DIR)/$*/clips $(DRC_LUP_DIR)/$*/reports $(DRC_LUP_DIR)/$*/run.time $@
	$(LAYOUT_PYTHON) flow/lup_tiles.py cut $* $(DRC_GDS_$*) $(DRC_LUP_DIR)/$*
	mkdir -p $(DRC_LUP_DIR)/$*/reports
	cd $(DRC_LUP_DIR)/$* && /usr/bin/time -v -o run.time sh -c "ls clips | sed 's/\.gds$$//' | \
	  xargs -P $(DRC_LUP_JOBS) -I@ sh -c 'ulimit -v $$(($(DRC_LUP_TILE_GB) * 1048576)); \
	    /usr/bin/time -v -o reports/@.time timeout -k 30 $(DRC_LUP_TILE_SECONDS) \
	    klayout -b -r $(CURDIR)/$(DRC_LUP_DIR)/lup.lydrc -rd in_gds=\$$PWD/clips/@.gds \
	    -rd report_file=\$$PWD/reports/@.lyrdb > reports/@.log 2>&1; echo \$$? > reports/@.status'"
	touch $@

# DRC_LUP_FOLDER judges another folder, as the bad-input case does.
$(addprefix drc-lup-,$(DRC_CONFIGS)): drc-lup-%: $(DRC_LUP_DIR)/%/ran
	@$(LAYOUT_PYTHON) flow/lup_tiles.py judge $* $(or $(DRC_LUP_FOLDER),$(DRC_LUP_DIR)/$*)
