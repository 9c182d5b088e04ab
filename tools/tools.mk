# ==============================================================================
# tools.mk: tool commands and their make recipes
# ==============================================================================

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
EQCHECK  ?= eqcheck
POPPY    ?= poppy
OPENROAD ?= openroad
SIGNOFF  ?= signoff
PYTHON   ?= python3

# Runs are pinned to a fixed set of cores, so that parallel jobs on the
# machine do not steal time from each other's timing repair.
THREADS  ?= 8
CPUS     ?= 0-7
PIN      := taskset -c $(CPUS)

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(1): netlist to write; the level's settings come from the environment
define run_synthesis
	@mkdir -p $(dir $(1)) $(LOG_DIR) $(REPORT_DIR)
	THREADS=$(THREADS) SYNTH_NETLIST=$(1) \
	  $(PIN) $(GATESYN) --run-record $(LOG_DIR)/1_synth.run.json \
	  $(TOOLS_DIR)/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/1_synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(LOG_DIR)/1_synth.log | tail -1
endef

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

# $(1): stage script, $(2): stage name, $(3): database read, $(4): database
# written (a DEF of the same name goes beside it)
define run_layout
	@mkdir -p $(LOG_DIR) $(REPORT_DIR) $(dir $(4))
	STAGE_INPUT=$(3) STAGE_OUTPUT=$(4) STAGE_DEF=$(basename $(4)).def \
	  $(PIN) $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit \
	  -log $(LOG_DIR)/$(2).log $(1) > /dev/null 2>&1 \
	  || { rm -f $(4); tail -40 $(LOG_DIR)/$(2).log; exit 1; }
	@grep -h "^stage " $(LOG_DIR)/$(2).log || true
endef

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# $(1): picture script
define run_picture
	QT_QPA_PLATFORM=offscreen $(PIN) $(OPENROAD) -no_init -no_splash -exit \
	  -log $(LOG_DIR)/picture.log $(1) > /dev/null 2>&1 \
	  || { tail -20 $(LOG_DIR)/picture.log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# $(1): work folder holding the job; inputs lie one folder below it
define run_equivalence
	cd $(1) && $(PIN) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef
