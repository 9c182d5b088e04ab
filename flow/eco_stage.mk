# ==============================================================================
# eco_stage.mk: an ECO on a level's final database
# ==============================================================================

# An ECO named by ECO=NAME brings its settings in flow/LEVEL/NAME.mk, its
# edit script, and any RTL or testbench change as patches in eco/NAME/. It
# runs as its level in a folder of its own, on the level's final database,
# and the level's final stage then fills, extracts and writes its views.

.PHONY: eco-sources eco-synth eco-plan eco-pivots-selftest eco-final eco-chains eco-skew eco-picture eco-masks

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
ECO_METAL_ONLY   ?= 0
ECO_HELD_LAYERS  ?=
ECO_FANOUT       ?= 8
ECO_OFF_CHAIN    ?=
ECO_MODES        ?= func scan_shift
ECO_PATCHES      ?= $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_PATCH        ?= $(wildcard eco/$(ECO)/$(ECO)_patch.sv)
ECO_MAP          ?= $(wildcard eco/$(ECO)/$(ECO)_map.toml)
ECO_PATCH_SDC    ?= $(wildcard eco/$(ECO)/$(ECO)_patch.sdc)
ECO_PATCH_CELLS  ?= sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 \
                    sg13g2_inv_1 sg13g2_buf_2
ECO_SPARE_LIMIT  ?= 300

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

# A metal-only ECO's patch on the start layout's nets, synthesised to the
# spare cell types and assigned to spares
eco-plan:
	$(if $(ECO_PATCHES),$(ECO_MAKE) $(ECO_DIR)/applied)
	$(ECO_MAKE) eco-plan-level

# The pivot check on a copy of the map with the first two pivots' nets
# swapped: it must fail on both
eco-pivots-selftest:
	$(if $(ECO_PATCHES),$(ECO_MAKE) $(ECO_DIR)/applied)
	$(ECO_MAKE) eco-pivots-selftest-level

eco-final:
	$(MAKE) --no-print-directory final-top
	$(if $(ECO_PATCHES),$(ECO_MAKE) $(ECO_DIR)/applied)
	$(ECO_MAKE) final

# The spine of the ECO's layout, the spares in use marked apart
eco-picture:
	$(ECO_MAKE) PICTURE_USED=$(ECO_LEVEL_DIR)/plan/$(ECO)_allocation.txt spine-picture

# The GDS layers that the ECO changed, held ones failing; and once with a
# changed layer held, which must fail
ECO_MASKS_HELD ?=
ECO_GDS_START  := $(ECO_START_DIR)/$(ECO_LEVEL).gds
ECO_GDS        := $(ECO_LEVEL_DIR)/final/$(ECO_LEVEL).gds
MASK_DIFF       = $(PYTHON) scripts/mask_diff.py $(ECO_GDS_START) $(ECO_GDS) \
                  --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

eco-masks:
	$(if $(strip $(ECO_MASKS_HELD)),,@echo "FAILED: $(ECO_CONFIG) holds no mask (ECO_MASKS_HELD)"; exit 1)
	@mkdir -p $(ECO_LEVEL_DIR)/reports
	$(MASK_DIFF) --hold $(ECO_MASKS_HELD) --report $(ECO_LEVEL_DIR)/reports/$(ECO)_masks.rpt
	@if $(MASK_DIFF) --hold Metal2 --report $(ECO_LEVEL_DIR)/reports/$(ECO)_masks_selftest.rpt > /dev/null; then \
	  echo "FAILED: the mask comparison passed with the changed Metal2 held"; exit 1; fi
	@tail -1 $(ECO_LEVEL_DIR)/reports/$(ECO)_masks_selftest.rpt

# Clock arrivals on the leaves that the ECO changed, against the start
eco-skew:
	$(ECO_MAKE) eco-skew-level

# The release chain trace on the ECO's final database, against the start's
# list with the spare flops that the ECO used at their links
eco-chains:
	$(ECO_MAKE) CHECK_DIR=$(BUILD)/checks_$(ECO) CHAIN_EXPECTED=$(ECO_START_CHAINS) \
	  CHAIN_SPARES_USED=$(ECO_LEVEL_DIR)/reports/$(ECO)_spares_used.rpt CHAIN_OFF_CHAIN='$(ECO_OFF_CHAIN)' \
	  chain-trace-level

# ------------------------------------------------------------------------------
# Spare flops in use
# ------------------------------------------------------------------------------

# The ECO's report of the spare cells it uses gives the flops whose clock pins
# its sign-off configuration lets change. The list is committed beside the
# configuration, and eco-spares-check holds it to the report.
ECO_SPARES_REPORT := $(ECO_LEVEL_DIR)/reports/$(ECO)_spares_used.rpt

# Every spare that a metal-only ECO takes, its logic with its flops, from the
# plan; the floorplan rules hold the layout to it
ECO_SPARES_ALL    := $(if $(ECO_MAP),$(ECO_LEVEL_DIR)/plan/$(ECO)_spares.txt,$(ECO_SPARES_REPORT))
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
# Plan of a metal-only ECO
# ------------------------------------------------------------------------------

# The pivots are checked on the start layout's netlist against the patched
# RTL, the patch is synthesised to the allowed spare types, and each of its
# cells and flops is assigned to a spare of the start layout.
ECO_PLAN_DIR    := $(ECO_LEVEL_DIR)/plan
ECO_ALLOCATION  := $(ECO_PLAN_DIR)/$(ECO)_allocation.txt
ECO_START_V     := $(ECO_START_DIR)/$(DESIGN_NAME).v
ECO_START_DEF   := $(ECO_START_DIR)/$(DESIGN_NAME).def
ECO_BOX_LIBS     = $(wildcard $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_*x64_c2_bm_bist_typ_1p20V_25C.lib) \
                   $(filter-out $(PLATFORM_DIR)/%,$(subst _slow.lib,_typ.lib,$(ADDITIONAL_LIBS)))

.PHONY: eco-plan-level

eco-plan-level: $(ECO_PLAN_DIR)/$(ECO)_plan.rpt

$(ECO_PLAN_DIR)/$(ECO)_pivots.rpt: $(ECO_MAP) $(ECO_START_V) $(ECO_DIR)/applied scripts/eco_pivots.py scripts/netsim.py
	@mkdir -p $(ECO_PLAN_DIR)
	$(PYTHON) scripts/eco_pivots.py --map $(ECO_MAP) --netlist $(ECO_START_V) \
	  --rtl $(foreach file,$(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(ECO_RTL)),$(if $(findstring /slice/,$(file)),,$(file))) \
	  --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --box $(ECO_BOX_LIBS) \
	  --work $(ECO_PLAN_DIR)/pivots --report $@.tmp > /dev/null || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@; tail -1 $@

.PHONY: eco-pivots-selftest-level

eco-pivots-selftest-level: $(ECO_MAP) $(ECO_START_V) $(ECO_DIR)/applied scripts/eco_pivots.py
	@mkdir -p $(ECO_PLAN_DIR)/selftest
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); nets = re.findall(r"net = \"([^\"]+)\"", text); \
	  text = text.replace(f"\"{nets[0]}\"", "\"@\"").replace(f"\"{nets[1]}\"", f"\"{nets[0]}\"").replace("\"@\"", f"\"{nets[1]}\""); \
	  open(sys.argv[2], "w").write(text)' $(ECO_MAP) $(ECO_PLAN_DIR)/selftest/swapped.toml
	@if $(PYTHON) scripts/eco_pivots.py --map $(ECO_PLAN_DIR)/selftest/swapped.toml --netlist $(ECO_START_V) \
	  --rtl $(foreach file,$(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(ECO_RTL)),$(if $(findstring /slice/,$(file)),,$(file))) \
	  --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --box $(ECO_BOX_LIBS) \
	  --work $(ECO_PLAN_DIR)/selftest/work --report $(ECO_PLAN_DIR)/selftest/pivots.rpt > /dev/null; then \
	  echo "FAILED: the pivot check passed a map with two pivots swapped"; exit 1; fi
	@test $$(grep -c "FAIL: differs" $(ECO_PLAN_DIR)/selftest/pivots.rpt) -ge 2 \
	  || { cat $(ECO_PLAN_DIR)/selftest/pivots.rpt; echo "FAILED: the swapped pivots were not both found"; exit 1; }
	@grep "FAIL" $(ECO_PLAN_DIR)/selftest/pivots.rpt
	@echo "PIVOT SELFTEST PASS: the swapped pivots fail the check"

$(ECO_PLAN_DIR)/$(ECO)_patch.v: $(ECO_PATCH) $(ECO_PATCH_SDC) $(ECO_PLAN_DIR)/$(ECO)_pivots.rpt
	$(call run_patch_synthesis,$(ECO_PATCH),$(ECO)_patch,$@,$(ECO_PATCH_CELLS),$(ECO_PATCH_SDC))

$(ECO_PLAN_DIR)/$(ECO)_plan.rpt: $(ECO_PLAN_DIR)/$(ECO)_patch.v $(ECO_MAP) $(ECO_START_DEF) scripts/eco_plan.py
	$(PYTHON) scripts/eco_plan.py --map $(ECO_MAP) --patch $< --def $(ECO_START_DEF) --config $(CONFIG) \
	  --name $(ECO) --limit $(ECO_SPARE_LIMIT) --allocation $(ECO_ALLOCATION) --report $@.tmp \
	  --spares $(ECO_PLAN_DIR)/$(ECO)_spares.txt \
	  || { rm -f $(ECO_ALLOCATION); exit 1; }
	@mv $@.tmp $@

$(ECO_ALLOCATION): $(ECO_PLAN_DIR)/$(ECO)_plan.rpt ;

# ------------------------------------------------------------------------------
# Clock skew at the ECO's registers
# ------------------------------------------------------------------------------

ECO_SKEW_DIR := $(ECO_LEVEL_DIR)/skew
STA          ?= sta

.PHONY: eco-skew-level

eco-skew-level: $(ECO_LEVEL_DIR)/final/$(DESIGN_NAME).def scripts/eco_skew.py scripts/eco_skew.tcl
	@mkdir -p $(ECO_SKEW_DIR)
	$(PYTHON) scripts/eco_skew.py leaves --used $(REPORT_DIR)/$(ECO)_spares_used.rpt --map $(ECO_MAP) \
	  --def $< > $(ECO_SKEW_DIR)/leaves.txt
	@for corner in slow fast; do \
	  for side in start eco; do \
	    dir=$$( [ $$side = start ] && echo $(ECO_START_DIR) || echo $(ECO_LEVEL_DIR)/final ); \
	    PLATFORM_DIR=$(PLATFORM_DIR) SKEW_NETLIST=$$dir/$(DESIGN_NAME).v SKEW_SPEF=$$dir/$(DESIGN_NAME)_$$corner.spef \
	    SKEW_SDC=constraints/$(DESIGN_NAME).$(firstword $(ECO_MODES)).sdc \
	    SKEW_SLICE_LIB=$(SLICE_VIEWS)/$(SLICE)_$$corner.lib SKEW_CORNER=$$corner \
	    SKEW_LEAVES=$(ECO_SKEW_DIR)/leaves.txt SKEW_REPORT=$(ECO_SKEW_DIR)/$$side.$$corner.txt \
	    $(PIN) $(STA) -no_init -no_splash -exit scripts/eco_skew.tcl > $(ECO_SKEW_DIR)/$$side.$$corner.log 2>&1 \
	    || { tail -5 $(ECO_SKEW_DIR)/$$side.$$corner.log; exit 1; }; \
	  done; \
	done
	$(PYTHON) scripts/eco_skew.py compare --corners slow fast \
	  --before $(ECO_SKEW_DIR)/start.slow.txt $(ECO_SKEW_DIR)/start.fast.txt \
	  --after $(ECO_SKEW_DIR)/eco.slow.txt $(ECO_SKEW_DIR)/eco.fast.txt --report $(REPORT_DIR)/$(ECO)_skew.rpt

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------

export ECO_NAME := $(ECO)
export ECO_EDIT
export ECO_START_CHAINS
export ECO_REMOVE_FILL
export ECO_METAL_ONLY
export ECO_HELD_LAYERS
export ECO_FANOUT
export ECO_OFF_CHAIN
export ECO_MODES
export CHAIN_LIMIT
export SPARE_PREFIX
export ECO_ALLOCATION

ECO_START_ODB := $(ECO_START_DIR)/$(DESIGN_NAME).odb

$(RESULT_DIR)/$(ECO).sha: $(ECO_START_ODB) $(ECO_START_CHAINS) $(ECO_EDIT) $(ECO_CONFIG) flow/common/eco.tcl \
    flow/common/chain_trace.tcl flow/common/eco_spares.tcl $(ECO_TCL) $(COMMON_TCL) $(ROUTED_TCL) $(CONFIG) \
    $(foreach mode,$(ECO_MODES),constraints/$(DESIGN_NAME).$(mode).sdc) $(if $(ECO_MAP),$(ECO_ALLOCATION)) FORCE
	$(stamp)

$(ECO_ODB): $(RESULT_DIR)/$(ECO).sha
	$(call run_layout,flow/common/eco.tcl,$(ECO),$(ECO_START_ODB),$@)

endif
endif
endif
