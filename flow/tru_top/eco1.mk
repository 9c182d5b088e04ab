# ==============================================================================
# eco1.mk: functional ECO 1 on the release 1.1 top
# ==============================================================================

include flow/tru_top/eco1_config.mk

ECO1_DIR       := $(BUILD)/eco1
ECO1_LEVEL_DIR := $(BUILD)/tru_top_eco1
ECO1_TOP_RTL    = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/tru_top.json"))["files"]))')
ECO1_RTL_FILES  = $(patsubst rtl/%,$(ECO1_DIR)/rtl/%,$(ECO1_TOP_RTL))

# The ECO runs as the top's level in a folder of its own, on the patched RTL.
# Its layout stage takes the place of the routed stages, and the final stage
# fills, extracts and writes the database as it does for the release.
ECO1_SETTINGS = LEVEL=tru_top LEVEL_DIR=$(ECO1_LEVEL_DIR) RTL_FILES="$(ECO1_RTL_FILES)" ECO_STAGES= \
                ROUTED_ODB=$(ECO1_LEVEL_DIR)/pnr/eco1.odb
ECO1_MAKE     = @echo "make $@ in $(ECO1_LEVEL_DIR)"; $(MAKE) --no-print-directory $(ECO1_SETTINGS)

.PHONY: eco1-sources synth-eco1 eco1-estimate final-eco1 eco1-equivalence eco1-chains-selftest

eco1-sources:
	$(ECO1_MAKE) $(ECO1_DIR)/applied

synth-eco1:
	$(ECO1_MAKE) synth

eco1-estimate: synth-eco1
	$(ECO1_MAKE) $(ECO1_LEVEL_DIR)/reports/eco1_estimate.rpt

final-eco1: final-top synth-eco1
	$(MAKE) --no-print-directory LEVEL=tru_top flow-timing-level
	$(ECO1_MAKE) eco1-level

# The ECO's chains against a release list with two flops swapped: the chain
# check must stop on it
eco1-chains-selftest:
	$(ECO1_MAKE) eco1-chains-selftest-level

# The checker runs in its own folder, so the slice's views are named by
# their full paths there
eco1-equivalence: final-eco1
	$(ECO1_MAKE) SLICE_VIEWS=$(CURDIR)/build/tru_slice/final eco1-equivalence-level

# ==============================================================================
# The ECO's own level
# ==============================================================================

ifdef LEVEL
ifeq ($(LEVEL_DIR),$(ECO1_LEVEL_DIR))

# A make of the ECO's folder without the ECO's settings would rebuild the
# release flow there, over the ECO's database
ifneq ($(ROUTED_ODB),$(ECO1_LEVEL_DIR)/pnr/eco1.odb)
$(error $(ECO1_LEVEL_DIR) is made only with the ECO's settings, $$(ECO1_SETTINGS))
endif

.PHONY: eco1-level eco1-equivalence-level eco1-chains-selftest-level

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The copy is made again when the content of rtl/, tb/ or eco/ changes. A
# patch that leaves a reject, or needs fuzz, stops it.
ECO1_INPUTS := $(sort $(shell find rtl tb eco -type f 2>/dev/null))

$(ECO1_DIR)/sources.sha: STAMP_TEXT = $(ECO1_PATCHES)
$(ECO1_DIR)/sources.sha: $(ECO1_INPUTS) FORCE
	$(stamp)

$(ECO1_DIR)/applied: $(ECO1_DIR)/sources.sha
	@test -n "$(ECO1_PATCHES)" || { echo "FAILED: eco/ holds no patch"; exit 1; }
	@rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $@
	cp -r rtl tb $(ECO1_DIR)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  patch -p1 -d $(ECO1_DIR) --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- \
	    < $$patch > $(ECO1_DIR)/patch.log 2>&1; status=$$?; cat $(ECO1_DIR)/patch.log; \
	  if [ $$status -ne 0 ] || grep -q "FAILED\|fuzz\|reject" $(ECO1_DIR)/patch.log; then \
	    echo "FAILED: $$patch does not apply cleanly"; exit 1; fi; \
	done
	@sha256sum $(ECO1_PATCHES) > $@

$(ECO1_RTL_FILES): $(ECO1_DIR)/applied ;

# ------------------------------------------------------------------------------
# Estimate and plan from the netlists
# ------------------------------------------------------------------------------

ECO1_START_ODB := $(ECO1_START_DIR)/$(DESIGN_NAME).odb
ECO1_PLAN      := $(LEVEL_DIR)/eco1/plan.tcl
ECO1_ESTIMATE  := $(REPORT_DIR)/eco1_estimate.rpt

$(ECO1_ESTIMATE) $(ECO1_PLAN) &: $(SYNTH_V) $(ECO1_START_DIR)/$(DESIGN_NAME).v scripts/eco_cones.py \
    flow/tru_top/eco1_config.mk
	@mkdir -p $(dir $(ECO1_PLAN)) $(REPORT_DIR)
	$(PIN) $(PYTHON) scripts/eco_cones.py --patched $(SYNTH_V) --start $(ECO1_START_DIR)/$(DESIGN_NAME).v \
	    --liberty $(LIB_FILES) $(ADDITIONAL_LIBS) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	    --registers $(ECO1_REGISTERS) --reconnect $(ECO1_RECONNECT) --prefix $(ECO1_PREFIX) --fanout $(ECO1_FANOUT) \
	    --estimate $(ECO1_ESTIMATE) --plan $(ECO1_PLAN) || { rm -f $(ECO1_ESTIMATE) $(ECO1_PLAN); exit 1; }
	@sed -n '/^# figures/,$$p' $(ECO1_ESTIMATE)

# ------------------------------------------------------------------------------
# Layout stage
# ------------------------------------------------------------------------------

export ECO1_PLAN
export ECO1_PREFIX
export ECO1_CLOCK_FANOUT
export ECO1_FANOUT
export ECO1_FANOUT_BUFFER
export ECO1_START_CHAINS := $(BUILD)/tru_top/reports/scan_chains.rpt
export ECO_MODES          = func_on func_off scan_shift

$(RESULT_DIR)/eco1.sha: $(ECO1_START_ODB) $(ECO1_PLAN) flow/tru_top/eco1_patch.tcl flow/tru_top/eco1_timing.tcl \
    flow/tru_top/eco1_chains.tcl \
    $(COMMON_TCL) $(ROUTED_TCL) $(CONFIG) $(foreach mode,$(ECO_MODES),constraints/$(DESIGN_NAME).$(mode).sdc) FORCE
	$(stamp)

$(RESULT_DIR)/eco1.odb: $(RESULT_DIR)/eco1.sha
	$(call run_layout,flow/tru_top/eco1_patch.tcl,eco1,$(ECO1_START_ODB),$@)

# ------------------------------------------------------------------------------
# Picture and figures
# ------------------------------------------------------------------------------

ECO1_PICTURE := $(LEVEL_DIR)/pictures/tru_top_eco1.png

$(ECO1_PICTURE): export PICTURE_DEF := $(FINAL_DIR)/$(DESIGN_NAME).def
$(ECO1_PICTURE): export PICTURE := $(ECO1_PICTURE)
$(ECO1_PICTURE): export ECO1_CELLS := $(REPORT_DIR)/eco1_cells.rpt
$(ECO1_PICTURE): $(FINAL_ODB) flow/tru_top/eco1_picture.tcl
	@mkdir -p $(@D)
	$(call run_picture,flow/tru_top/eco1_picture.tcl)

ECO1_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow typ fast,$(TIMING_DIR)/$(mode).$(corner).txt))

$(REPORT_DIR)/eco1.rpt: $(FINAL_ODB) $(ECO1_TIMING) $(ECO1_ESTIMATE) scripts/eco_figures.py
	$(PIN) $(PYTHON) scripts/eco_figures.py --start-def $(ECO1_START_DIR)/$(DESIGN_NAME).def \
	    --final-def $(FINAL_DIR)/$(DESIGN_NAME).def --fill $(FILL_CELLS) \
	    --start-report $(BUILD)/tru_top/reports/final.rpt --final-report $(REPORT_DIR)/final.rpt \
	    --estimate $(ECO1_ESTIMATE) --cells $(REPORT_DIR)/eco1_cells.rpt \
	    --start-timing $(BUILD)/tru_top/timing --final-timing $(TIMING_DIR) --modes $(HANDOFF_MODES) \
	    --output $@ || { rm -f $@; exit 1; }
	@cat $@

# The whole die with the added cells in red and the removed ones in blue,
# each drawn as a square large enough to see
ECO1_DIE_PICTURE := $(LEVEL_DIR)/pictures/tru_top_eco1_die.png

$(ECO1_DIE_PICTURE): $(FINAL_ODB) $(REPORT_DIR)/eco1_cells.rpt scripts/eco_picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(PIN) $(PYTHON) scripts/eco_picture.py \
	    --start-def $(ECO1_START_DIR)/$(DESIGN_NAME).def --final-def $(FINAL_DIR)/$(DESIGN_NAME).def \
	    --cells $(REPORT_DIR)/eco1_cells.rpt --lef $(SC_LEF) $(ADDITIONAL_LEFS) --output $@

eco1-level: $(FINAL_GDS) views $(ECO1_PICTURE) $(ECO1_DIE_PICTURE) $(REPORT_DIR)/eco1.rpt

# ------------------------------------------------------------------------------
# Equivalence of the final netlist with the patched RTL
# ------------------------------------------------------------------------------

eco1-equivalence-level:
	@test -f $(FINAL_DIR)/$(DESIGN_NAME).v || { echo "FAILED: $(FINAL_DIR)/$(DESIGN_NAME).v is missing"; exit 1; }
	$(call run_equivalence,$(LEVEL_DIR)/equivalence,$(FINAL_DIR)/$(DESIGN_NAME).v)

# ------------------------------------------------------------------------------
# Chain check on a bad list
# ------------------------------------------------------------------------------

ECO1_CHAIN_FAULT := $(LEVEL_DIR)/chain_fault

eco1-chains-selftest-level: export CHAINS_EXPECTED := $(ECO1_CHAIN_FAULT)/swapped.rpt
eco1-chains-selftest-level: export CHAINS_TRACED := $(ECO1_CHAIN_FAULT)/traced.rpt
eco1-chains-selftest-level:
	@test -f $(RESULT_DIR)/eco1.odb || { echo "FAILED: run make final-eco1 first"; exit 1; }
	@rm -rf $(ECO1_CHAIN_FAULT) && mkdir -p $(ECO1_CHAIN_FAULT)
	awk '/^#/ { print; next } $$2 == 0 && !done { first = $$0; next } \
	  first != "" && !done { print $$1, 0, $$3; split(first, word); print word[1], 1, word[3]; done = 1; next } { print }' \
	  $(ECO1_START_CHAINS) > $(CHAINS_EXPECTED)
	@STAGE_INPUT=$(RESULT_DIR)/eco1.odb $(PIN) $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit \
	  -log $(ECO1_CHAIN_FAULT)/check.log flow/tru_top/eco1_chains_check.tcl > /dev/null 2>&1; status=$$?; \
	  grep -h "scan chains differ" $(ECO1_CHAIN_FAULT)/check.log | head -1; \
	  if [ $$status -ne 0 ] && grep -q "scan chains differ" $(ECO1_CHAIN_FAULT)/check.log; then \
	    echo "selftest: the swapped flops stopped the chain check"; \
	  else echo "SELFTEST FAILED: $(ECO1_CHAIN_FAULT)/check.log (exit $$status)"; exit 1; fi

endif
endif
