# ==============================================================================
# eco_stage.mk: an ECO on a level's final database
# ==============================================================================

# An ECO named by ECO=NAME brings its settings in flow/LEVEL/NAME.mk, its
# edit script, and any RTL or testbench change as patches in eco/NAME/. It
# runs as its level in a folder of its own, on the level's final database,
# and the level's final stage then fills, extracts and writes its views.

.PHONY: eco-sources eco-synth eco-final eco-chains

# RTL files of level $(1), as its design file lists them
level_rtl = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
              designs/$(1).json)

# Settings of a make in the folder of ECO $(1) of level $(2), which takes the
# place of the routed stages there, on the patched RTL copy when $(3), the
# ECO's patches, is not empty. The hand-off uses them without ECO set.
eco_settings = ECO=$(1) LEVEL=$(2) LEVEL_DIR=$(BUILD)/$(2)_$(1) ECO_STAGES= ROUTED_ODB=$(BUILD)/$(2)_$(1)/pnr/$(1).odb \
               $(if $(3),RTL_FILES="$(patsubst rtl/%,$(BUILD)/$(1)/rtl/%,$(call level_rtl,$(2)))")

ifdef ECO

ECO_CONFIG ?= $(firstword $(wildcard flow/*/$(ECO).mk))
ifeq ($(ECO_CONFIG),)
$(error ECO=$(ECO) has no settings file flow/LEVEL/$(ECO).mk)
endif
include $(ECO_CONFIG)

ifeq ($(ECO_LEVEL),)
$(error $(ECO_CONFIG) sets no ECO_LEVEL)
endif

# ------------------------------------------------------------------------------
# Settings that an ECO may change
# ------------------------------------------------------------------------------

ECO_START_DIR    ?= $(BUILD)/$(ECO_LEVEL)/final
ECO_START_CHAINS ?= $(BUILD)/$(ECO_LEVEL)/reports/scan_chains.rpt
ECO_REMOVE_FILL  ?= 0
ECO_FANOUT       ?= 8
ECO_OFF_CHAIN    ?=
ECO_MODES        ?= func scan_shift
ECO_PATCHES      ?= $(sort $(wildcard eco/$(ECO)/*.patch))

ECO_DIR       := $(BUILD)/$(ECO)
ECO_LEVEL_DIR := $(BUILD)/$(ECO_LEVEL)_$(ECO)
ECO_ODB       := $(ECO_LEVEL_DIR)/pnr/$(ECO).odb
ECO_RTL       = $(call level_rtl,$(ECO_LEVEL))

ECO_SETTINGS = $(call eco_settings,$(ECO),$(ECO_LEVEL),$(ECO_PATCHES))
ECO_MAKE     = @echo "make $@ in $(ECO_LEVEL_DIR)"; $(MAKE) --no-print-directory $(ECO_SETTINGS)

eco-sources:
	$(ECO_MAKE) $(ECO_DIR)/applied

# Synthesis of the patched RTL, the netlist that the ECO's layout must equal
eco-synth:
	$(if $(ECO_PATCHES),$(ECO_MAKE) $(ECO_DIR)/applied)
	$(ECO_MAKE) synth

eco-final:
	$(MAKE) --no-print-directory final-top
	$(if $(ECO_PATCHES),$(ECO_MAKE) $(ECO_DIR)/applied)
	$(ECO_MAKE) final

# The release chain trace on the ECO's final database
eco-chains:
	$(ECO_MAKE) CHECK_DIR=$(BUILD)/checks_$(ECO) chain-trace-level

# ------------------------------------------------------------------------------
# Spare flops in use
# ------------------------------------------------------------------------------

# The ECO's report of the spare cells it uses gives the flops whose clock pins
# its sign-off configuration lets change. The list is committed beside the
# configuration, and eco-spares-check holds it to the report.
ECO_SPARES_REPORT := $(ECO_LEVEL_DIR)/reports/$(ECO)_spares_used.rpt
ECO_SPARES_TOML   := signoff/$(ECO_LEVEL)_$(ECO).spares.toml

.PHONY: eco-spares eco-spares-check

eco-spares:
	$(PYTHON) scripts/spares_used.py $(ECO_SPARES_REPORT) --toml $(ECO_SPARES_TOML) --prefix $(SPARE_PREFIX) --write

eco-spares-check:
	$(PYTHON) scripts/spares_used.py $(ECO_SPARES_REPORT) --toml $(ECO_SPARES_TOML) --prefix $(SPARE_PREFIX)

# ==============================================================================
# The ECO's own level
# ==============================================================================

ifdef LEVEL
ifeq ($(LEVEL_DIR),$(ECO_LEVEL_DIR))

# A make of the ECO's folder without its settings would rebuild the level's
# own flow there, over the ECO's database
ifneq ($(ROUTED_ODB),$(ECO_ODB))
$(error $(ECO_LEVEL_DIR) is made only with the ECO's settings, $$(ECO_SETTINGS))
endif

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The copy is made again when the content of rtl/, tb/ or the patches
# changes. A patch that leaves a reject, or needs fuzz, stops it.
$(ECO_DIR)/sources.sha: STAMP_TEXT = $(ECO_PATCHES)
$(ECO_DIR)/sources.sha: $(sort $(shell find rtl tb -type f)) $(ECO_PATCHES) FORCE
	$(stamp)

$(ECO_DIR)/applied: $(ECO_DIR)/sources.sha
	@test -n "$(ECO_PATCHES)" || { echo "FAILED: eco/$(ECO) holds no patch"; exit 1; }
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $@
	cp -r rtl tb $(ECO_DIR)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  patch -p1 -d $(ECO_DIR) --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- \
	    < $$patch > $(ECO_DIR)/patch.log 2>&1; status=$$?; cat $(ECO_DIR)/patch.log; \
	  if [ $$status -ne 0 ] || grep -q "FAILED\|fuzz\|reject" $(ECO_DIR)/patch.log; then \
	    echo "FAILED: $$patch does not apply cleanly"; exit 1; fi; \
	done
	@sha256sum $(ECO_PATCHES) > $@

$(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(ECO_RTL)): $(ECO_DIR)/applied ;

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------

export ECO_NAME := $(ECO)
export ECO_EDIT
export ECO_START_CHAINS
export ECO_REMOVE_FILL
export ECO_FANOUT
export ECO_OFF_CHAIN
export ECO_MODES
export CHAIN_LIMIT
export SPARE_PREFIX

ECO_START_ODB := $(ECO_START_DIR)/$(DESIGN_NAME).odb

$(RESULT_DIR)/$(ECO).sha: $(ECO_START_ODB) $(ECO_START_CHAINS) $(ECO_EDIT) $(ECO_CONFIG) flow/common/eco.tcl \
    flow/common/chain_trace.tcl $(ECO_TCL) $(COMMON_TCL) $(ROUTED_TCL) $(CONFIG) \
    $(foreach mode,$(ECO_MODES),constraints/$(DESIGN_NAME).$(mode).sdc) FORCE
	$(stamp)

$(ECO_ODB): $(RESULT_DIR)/$(ECO).sha
	$(call run_layout,flow/common/eco.tcl,$(ECO),$(ECO_START_ODB),$@)

endif
endif
endif
