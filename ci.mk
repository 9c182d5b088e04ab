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

early-top:
	$(MAKE) --no-print-directory synth-top
	$(SIGNOFF) run signoff/tru_top.toml --early $(BUILD)/tru_top/synth/tru_top.v --out $(BUILD)/ci/early_top
