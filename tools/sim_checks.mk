# ==============================================================================
# sim_checks.mk: simulator recipes of the project's own checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

POPPY         ?= poppy
CHECK_THREADS ?= 4
CHECK_CPUS    ?= 4-7
CHECK_PIN     := taskset -c $(CHECK_CPUS)
CHECK_TIMEOUT ?= 900

# A start from random register contents. The named module then runs in two
# states, so such a run judges reset values only, never unknowns.
random_start = --two-state=random:$(1) --two-state-module $(2)

# ------------------------------------------------------------------------------
# Four-state runs
# ------------------------------------------------------------------------------

# $(1): file list, $(2): bench top, $(3): log, $(4): more options, $(5): the
# line that the bench prints on a pass. Netlists run without specify blocks,
# and FUNCTIONAL gives the kit's SRAM models their plain functional form.
define run_simulation
	@mkdir -p $(dir $(3))
	@echo "simulate $(2) -f $(1) $(4)"
	@timeout $(CHECK_TIMEOUT) $(CHECK_PIN) $(POPPY) sim -f $(1) --top $(2) -nospecify -DFUNCTIONAL \
	  --threads $(CHECK_THREADS) --seed 1 $(4) > $(3) 2>&1; \
	  status=$$?; grep -E "FAIL|FIGURE|PASS|rror" $(3) | head -30; \
	  if [ $$status -ne 0 ] || ! grep -qx "$(5)" $(3); then \
	    echo "FAILED: $(3) (exit $$status)"; exit 1; fi
endef

# The same run on a design with a fault put in. It passes only when the bench
# itself reports the fault with the line $(5), so a crash or a compile error
# counts as a failure of the selftest.
define run_simulation_fault
	@mkdir -p $(dir $(3))
	@echo "simulate with fault $(2) -f $(1) $(4)"
	@timeout $(CHECK_TIMEOUT) $(CHECK_PIN) $(POPPY) sim -f $(1) --top $(2) -nospecify -DFUNCTIONAL \
	  --threads $(CHECK_THREADS) --seed 1 $(4) > $(3) 2>&1; \
	  status=$$?; grep -E "FAIL|FIGURE|PASS|rror" $(3) | head -12; \
	  if [ $$status -ne 0 ] && grep -q "$(5)" $(3); then \
	    echo "selftest: the fault was found ($(3))"; \
	  else echo "SELFTEST FAILED: the fault went unseen or the run broke ($(3), exit $$status)"; exit 1; fi
endef
