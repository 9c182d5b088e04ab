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

empty :=
space := $(empty) $(empty)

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

# An ECO patch on spare cells: $(1) source, $(2) top module, $(3) netlist to
# write, $(4) the only cells allowed, $(5) the inputs' arrival times. One
# core, so that the plan is the same on every machine.
define run_patch_synthesis
	@mkdir -p $(dir $(3))
	$(GATESYN) --top $(2) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --sdc $(5) --threads 1 \
	  $$(grep -o 'cell *( *"\?sg13g2_[a-z0-9_]*' $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	     | grep -o 'sg13g2_[a-z0-9_]*' | grep -v -x -E '$(subst $(space),|,$(strip $(4)))' | sed 's/^/--dont-use /') \
	  -o $(3) $(1) > $(basename $(3)).log 2>&1 || { tail -20 $(basename $(3)).log; exit 1; }
	@echo "patch $(3): $$(grep -c '^ *sg13g2_' $(3)) cells"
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

# Stage hooks that hold commands of laypnr's own, sourced by the flow's
# stage scripts where they are set
export TIE_SHARE_HOOK := $(CURDIR)/$(TOOLS_DIR)/hooks/share_ties.tcl
export LOOP_NET_HOOK  := $(CURDIR)/$(TOOLS_DIR)/hooks/loop_nets.tcl
LAYOUT_HOOKS          := $(TOOLS_DIR)/hooks/share_ties.tcl $(TOOLS_DIR)/hooks/loop_nets.tcl

# Sourced by the ECO stage scripts after each detailed route
export ROUTE_FINISH_HOOK := $(CURDIR)/$(TOOLS_DIR)/hooks/route_finish.tcl
ECO_HOOKS                := $(TOOLS_DIR)/hooks/route_finish.tcl

# Routed parasitics come from OpenROAD's extractor, started by the stages
# after routing on the layout's DEF
export RC_EXTRACT_COMMAND := $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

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

# $(1): work folder, $(2): netlist to prove against the RTL. The checker
# refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
define run_equivalence
	@rm -rf $(1) && mkdir -p $(1)/in
	$(PIN) $(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES) $(ADDITIONAL_LIBS),--lib $(lib)) \
	  $(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) --threads $(THREADS) \
	  --remove-port $(SCAN_OUT_PORT) \
	  --findings $(1)/in/ref.found -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	perl -0pe '$(call drop_port,$(SCAN_OUT_PORT))' $(2) > $(1)/in/net.v
	cp -r $(REPORT_DIR)/stages $(1)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	   echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	   echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIB_FILES) $(ADDITIONAL_LIBS),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(CLOCK_PORTS),'$(clock)'))]"; \
	   $(if $(word 2,$(CLOCK_PORTS)),echo "control_rule: off";) \
	   echo "constants: {$(SCAN_ENABLE_PORT): 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
	   echo "report_json: eqcheck.json"; } > $(1)/job.yaml
	real=$$(realpath $(1)); cd $$real && $(PIN) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 $$real/eqcheck.log; exit $$status
endef

comma := ,
EQUIVALENCE_BUDGET ?= 1200

# The stitched scan outputs carry the chains, which the RTL ties low, so they
# leave the reference and a copy of the netlist, where they become wires.
SCAN_OUT_PORT ?= scan_out
drop_port = s/(module\s+$(DESIGN_NAME)\s*\()([^;]*?)(\);)/my ($$h,$$p,$$t)=($$1,$$2,$$3); $$p =~ s{\s*\b$(1)\b\s*,?}{}; $$p =~ s{,\s*$$}{}; "$$h$$p$$t"/se; s/^(\s*)output(\s+\[\d+:\d+\])?\s+$(1);/$$1wire$$2 $(1);/m
