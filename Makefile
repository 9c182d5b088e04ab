# ==============================================================================
# Makefile: Balbriggan-TRU build and checks
# ==============================================================================

include tools/tools.mk

export FLOW_HOME   ?= /opt/orfs/flow
export FLOW_COMMON := $(CURDIR)/flow/common

BUILD := build

.DELETE_ON_ERROR:
.PHONY: all synth-slice place-slice synth-top place-top place route-slice model bench \
        ci-flow eqcheck check-floorplan check-floorplan-selftest FORCE

all: place

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

synth-slice:
	$(MAKE) --no-print-directory LEVEL=tru_slice synth

place-slice:
	$(MAKE) --no-print-directory LEVEL=tru_slice placed

synth-top:
	$(MAKE) --no-print-directory LEVEL=tru_top synth

place-top: place-slice
	$(MAKE) --no-print-directory LEVEL=tru_slice abstract
	$(MAKE) --no-print-directory LEVEL=tru_top placed

place: place-top

route-slice:
	$(MAKE) --no-print-directory LEVEL=tru_slice routed

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

model:
	$(MAKE) -C model

bench:
	$(SIGNOFF) run signoff/tru_top.toml --only lock,design,bench

# The slice through global placement, held to its constraints, macros and
# supplies, then the floorplan rules and the equivalence of its netlist.
ci-flow:
	$(MAKE) --no-print-directory LEVEL=tru_slice flow-checks

eqcheck:
	$(MAKE) --no-print-directory LEVEL=tru_slice equivalence

check-floorplan:
	$(MAKE) --no-print-directory LEVEL=tru_slice floorplan-rules

check-floorplan-selftest:
	$(PYTHON) scripts/check_floorplan.py --expect-fail keepout,utilization,orientation,pins,layers,scan \
	    --config flow/tru_slice/config.mk \
	    --registers tests/cases/floorplan_bad/registers.rpt \
	    tests/cases/floorplan_bad/tru_slice.def

# ==============================================================================
# One level, by LEVEL=name
# ==============================================================================

ifdef LEVEL

include flow/$(LEVEL)/config.mk

export FLOW_DIR   := $(CURDIR)/flow/$(LEVEL)
LEVEL_DIR         := $(BUILD)/$(LEVEL)
export LOG_DIR    := $(LEVEL_DIR)/logs
export REPORT_DIR := $(LEVEL_DIR)/reports
RESULT_DIR        := $(LEVEL_DIR)/pnr
CONFIG            := flow/$(LEVEL)/config.mk
COMMON_TCL        := $(addprefix flow/common/,load.tcl open.tcl report.tcl tracks.tcl route_layers.tcl)

# RTL sources as the design file lists them
DESIGN_JSON ?= designs/$(DESIGN_NAME).json
RTL_FILES   ?= $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export RTL_LIST := $(LEVEL_DIR)/synth/rtl.f
export SDC_DIR  ?= /opt/signoff

# A stage runs again when the content of its inputs changes, not their dates:
# each stamp is rewritten only when the hash of its inputs differs.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(STAMP_TEXT)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_V := $(LEVEL_DIR)/synth/$(DESIGN_NAME).v

.PHONY: synth placed routed flow-checks equivalence floorplan-rules picture

synth: $(SYNTH_V)

$(LEVEL_DIR)/synth/synth.sha: STAMP_TEXT = $(RTL_FILES)
$(LEVEL_DIR)/synth/synth.sha: $(RTL_FILES) $(SDC_FILE) $(CONFIG) tools/synth.tcl FORCE
	$(stamp)

$(SYNTH_V): $(LEVEL_DIR)/synth/synth.sha
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $(RTL_LIST)
	$(call run_synthesis,$@)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# $(1): stage, $(2): database read, $(3): level scripts and views it reads
define layout_stage
$(RESULT_DIR)/$(1).sha: $(2) flow/common/$(1).tcl $(COMMON_TCL) $(3) $(CONFIG) $(SDC_FILE) FORCE
	$$(stamp)

$(RESULT_DIR)/$(1).odb: $(RESULT_DIR)/$(1).sha
	$$(call run_layout,flow/common/$(1).tcl,$(1),$(2),$$@)
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_V),flow/$(LEVEL)/floorplan.tcl flow/common/scan_swap.tcl $(SLICE_LEF)))
$(eval $(call layout_stage,pdn,$(RESULT_DIR)/floorplan.odb,flow/$(LEVEL)/pdn.tcl))
$(eval $(call layout_stage,global_place,$(RESULT_DIR)/pdn.odb,flow/$(LEVEL)/place.tcl flow/common/scan_stitch.tcl))
$(eval $(call layout_stage,detail_place,$(RESULT_DIR)/global_place.odb,flow/$(LEVEL)/place.tcl))
$(eval $(call layout_stage,clock_tree,$(RESULT_DIR)/detail_place.odb,flow/$(LEVEL)/place.tcl))
$(eval $(call layout_stage,global_route,$(RESULT_DIR)/clock_tree.odb,))

placed: $(RESULT_DIR)/detail_place.odb picture

routed: $(RESULT_DIR)/global_route.odb

# ------------------------------------------------------------------------------
# Abstract for the level above
# ------------------------------------------------------------------------------

ABSTRACT_LEF := $(LEVEL_DIR)/abstract/$(DESIGN_NAME).lef

.PHONY: abstract
abstract: $(ABSTRACT_LEF)

$(ABSTRACT_LEF): export ABSTRACT_LEF := $(ABSTRACT_LEF)
$(ABSTRACT_LEF): $(RESULT_DIR)/detail_place.odb flow/common/abstract.tcl
	@mkdir -p $(@D)
	$(call run_layout,flow/common/abstract.tcl,abstract,$(RESULT_DIR)/detail_place.odb,$(LEVEL_DIR)/abstract/abstract.odb)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

PICTURE := $(LEVEL_DIR)/pictures/$(LEVEL)_placed.png

picture: $(PICTURE)

$(PICTURE): export PICTURE_DEF := $(RESULT_DIR)/detail_place.def
$(PICTURE): export PICTURE := $(PICTURE)
$(PICTURE): $(RESULT_DIR)/detail_place.odb flow/common/picture.tcl
	@mkdir -p $(@D)
	$(call run_picture,flow/common/picture.tcl)

# ------------------------------------------------------------------------------
# CI flow checks
# ------------------------------------------------------------------------------

flow-checks: $(RESULT_DIR)/global_place.odb
	$(call run_layout,flow/common/ci_checks.tcl,ci_checks,$(RESULT_DIR)/global_place.odb,$(RESULT_DIR)/ci_checks.odb)
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) floorplan-rules PLACED_DEF=$(RESULT_DIR)/global_place.def
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) equivalence

PLACED_DEF ?= $(RESULT_DIR)/detail_place.def

equivalence: $(RESULT_DIR)/global_place.odb
	$(call run_equivalence,$(LEVEL_DIR)/equivalence,$(RESULT_DIR)/global_place.v)

floorplan-rules: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --config $(CONFIG) \
	    --registers $(REPORT_DIR)/synth_registers.rpt $(PLACED_DEF)

endif

FORCE:
