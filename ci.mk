# ==============================================================================
# ci.mk: integration targets
# ==============================================================================

.PHONY: ci early-slice early-top

# ------------------------------------------------------------------------------
# Whole sequence
# ------------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

# ------------------------------------------------------------------------------
# Early constraint checks
# ------------------------------------------------------------------------------

# The slice is judged on the database that the CI flow placed, the top on its
# synthesized netlist, since CI does not place the top.
early-slice:
	$(MAKE) --no-print-directory LEVEL=tru_slice $(BUILD)/tru_slice/pnr/global_place.odb
	$(SIGNOFF) run signoff/tru_slice.toml --early $(BUILD)/tru_slice/pnr/global_place.def --out $(BUILD)/ci/early_slice

# CI does not lay out the slice, so the top is synthesized with the slice as
# a black box without timing views, in a folder of its own.
BLACKBOX_BUILD := $(BUILD)/ci/blackbox
TOP_SRAM_LIB   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

early-top:
	$(MAKE) --no-print-directory LEVEL=tru_top synth BUILD=$(BLACKBOX_BUILD) ADDITIONAL_LIBS=$(TOP_SRAM_LIB) LEVEL_VIEWS=
	$(SIGNOFF) run signoff/tru_top.toml --early $(BLACKBOX_BUILD)/tru_top/synth/tru_top.v --out $(BUILD)/ci/early_top
