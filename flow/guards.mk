# ==============================================================================
# guards.mk: stage guards on built and planted-fault databases
# ==============================================================================

.PHONY: clock-domains-check clock-domains-selftest eco-hold-guard-selftest eco-metal-selftest

# ------------------------------------------------------------------------------
# Both levels
# ------------------------------------------------------------------------------

# Clock of every clock pin before the tree against the tree stage's result
clock-domains-check:
	$(MAKE) --no-print-directory LEVEL=tru_slice clock-domains-level
	$(MAKE) --no-print-directory LEVEL=tru_top clock-domains-level

# An output FIFO SRAM's clock pin moved onto a leaf of the link clock's tree
clock-domains-selftest:
	$(MAKE) --no-print-directory LEVEL=tru_top clock-domains-fault

# Delay cells on the worst functional path ahead of the scan-shift hold ECO
eco-hold-guard-selftest:
	$(MAKE) --no-print-directory LEVEL=tru_top eco-hold-fault

# A metal-only ECO stage on the final top with a trial spare flop and one
# fault each: a start cell moved, a buffer added, the flop off the chains
eco-metal-selftest:
	$(MAKE) --no-print-directory LEVEL=tru_top eco-metal-fault

# ==============================================================================
# One level, by LEVEL=name
# ==============================================================================

ifdef LEVEL

.PHONY: guard-run clock-domains-level clock-domains-fault eco-hold-fault eco-metal-fault

# Logs and reports of these runs stay apart from the level's own
GUARD_DIR = $(LEVEL_DIR)/guards
GUARD_RUN = $(MAKE) --no-print-directory LEVEL=$(LEVEL) LOG_DIR=$(GUARD_DIR)/logs \
            REPORT_DIR=$(GUARD_DIR)/reports guard-run

# Routed database that the hold ECO reads
ECO_GUARD_INPUT ?= $(RESULT_DIR)/eco_clocks.odb
FAULT_DELAY_CELLS ?= 3

# $(1): database that must exist
define need_database
	@test -f $(1) || { echo "FAILED: $(1) is missing; it comes from the layout of $(LEVEL)"; exit 1; }
endef

guard-run:
	$(call run_layout,$(GUARD_SCRIPT),$(GUARD_NAME),$(GUARD_INPUT),$(GUARD_OUTPUT))

# ------------------------------------------------------------------------------
# Clock pins across the tree
# ------------------------------------------------------------------------------

clock-domains-level:
	$(call need_database,$(RESULT_DIR)/detail_place.odb)
	$(call need_database,$(RESULT_DIR)/clock_tree.odb)
	@mkdir -p $(GUARD_DIR)
	CLOCK_DOMAINS_RECORD=$(GUARD_DIR)/clock_domains.before $(GUARD_RUN) \
	  GUARD_SCRIPT=flow/common/clock_domains.tcl GUARD_NAME=clock_domains_record \
	  GUARD_INPUT=$(RESULT_DIR)/detail_place.odb GUARD_OUTPUT=$(GUARD_DIR)/unused.odb
	CLOCK_DOMAINS_BEFORE=$(GUARD_DIR)/clock_domains.before $(GUARD_RUN) \
	  GUARD_SCRIPT=flow/common/clock_domains.tcl GUARD_NAME=clock_domains_check \
	  GUARD_INPUT=$(RESULT_DIR)/clock_tree.odb GUARD_OUTPUT=$(GUARD_DIR)/unused.odb
	@grep -h "^clock pins:" $(GUARD_DIR)/logs/clock_domains_check.log

# The check must name the moved pin and stop
clock-domains-fault: clock-domains-level
	FAULT_PIN=$(GUARD_DIR)/clock_pin_moved.pin $(GUARD_RUN) \
	  GUARD_SCRIPT=tests/faults/clock_pin_moved.tcl GUARD_NAME=clock_pin_moved \
	  GUARD_INPUT=$(RESULT_DIR)/clock_tree.odb GUARD_OUTPUT=$(GUARD_DIR)/clock_pin_moved.odb
	@grep -h "^planted:" $(GUARD_DIR)/logs/clock_pin_moved.log
	@rm -f $(GUARD_DIR)/logs/clock_domains_fault.log
	@CLOCK_DOMAINS_BEFORE=$(GUARD_DIR)/clock_domains.before $(GUARD_RUN) \
	  GUARD_SCRIPT=flow/common/clock_domains.tcl GUARD_NAME=clock_domains_fault \
	  GUARD_INPUT=$(GUARD_DIR)/clock_pin_moved.odb GUARD_OUTPUT=$(GUARD_DIR)/unused.odb \
	  > $(GUARD_DIR)/clock_domains_fault.out 2>&1; status=$$?; \
	  log=$(GUARD_DIR)/logs/clock_domains_fault.log; pin=$$(cat $(GUARD_DIR)/clock_pin_moved.pin); \
	  grep -h "^clock pins:\|^changed clock pin" $$log; \
	  if [ $$status -ne 0 ] && grep -qF "changed clock pin $$pin:" $$log; then \
	    echo "selftest: the moved pin was named and the check stopped"; \
	  else echo "SELFTEST FAILED: $$log (exit $$status)"; exit 1; fi

# ------------------------------------------------------------------------------
# Every mode after the hold ECO
# ------------------------------------------------------------------------------

# The stage must stop and write no database on a functional setup miss, and
# on a mode whose constraints are missing
eco-hold-fault:
	$(call need_database,$(ECO_GUARD_INPUT))
	@mkdir -p $(GUARD_DIR)
	FAULT_DELAY_CELLS=$(FAULT_DELAY_CELLS) $(GUARD_RUN) \
	  GUARD_SCRIPT=tests/faults/eco_functional_delay.tcl GUARD_NAME=eco_functional_delay \
	  GUARD_INPUT=$(ECO_GUARD_INPUT) GUARD_OUTPUT=$(GUARD_DIR)/eco_functional_delay.odb
	@grep -h "^planted:" $(GUARD_DIR)/logs/eco_functional_delay.log
	@rm -f $(GUARD_DIR)/logs/eco_hold_fault.log $(GUARD_DIR)/eco_hold_fault.odb
	@$(GUARD_RUN) SDC_FILE=$(ECO_SDC_eco_hold) \
	  GUARD_SCRIPT=flow/$(LEVEL)/eco_hold.tcl GUARD_NAME=eco_hold_fault \
	  GUARD_INPUT=$(GUARD_DIR)/eco_functional_delay.odb GUARD_OUTPUT=$(GUARD_DIR)/eco_hold_fault.odb \
	  > $(GUARD_DIR)/eco_hold_fault.out 2>&1; status=$$?; \
	  log=$(GUARD_DIR)/logs/eco_hold_fault.log; \
	  grep -h "^after \|stopped" $$log; \
	  if [ $$status -ne 0 ] && [ ! -f $(GUARD_DIR)/eco_hold_fault.odb ] && grep -q "^after func_on .*setup below" $$log; then \
	    echo "selftest: the functional setup miss stopped the stage"; \
	  else echo "SELFTEST FAILED: $$log (exit $$status)"; exit 1; fi
	@rm -f $(GUARD_DIR)/logs/eco_hold_absent_mode.log $(GUARD_DIR)/eco_hold_absent_mode.odb
	@$(GUARD_RUN) SDC_FILE=$(ECO_SDC_eco_hold) ECO_MODES='absent $(ECO_MODES)' \
	  GUARD_SCRIPT=flow/$(LEVEL)/eco_hold.tcl GUARD_NAME=eco_hold_absent_mode \
	  GUARD_INPUT=$(ECO_GUARD_INPUT) GUARD_OUTPUT=$(GUARD_DIR)/eco_hold_absent_mode.odb \
	  > $(GUARD_DIR)/eco_hold_absent_mode.out 2>&1; status=$$?; \
	  log=$(GUARD_DIR)/logs/eco_hold_absent_mode.log; \
	  grep -h "^Error" $$log; \
	  if [ $$status -ne 0 ] && [ ! -f $(GUARD_DIR)/eco_hold_absent_mode.odb ] && grep -q "mode absent can't be read" $$log; then \
	    echo "selftest: the mode without constraints stopped the stage"; \
	  else echo "SELFTEST FAILED: $$log (exit $$status)"; exit 1; fi

# ------------------------------------------------------------------------------
# Metal-only ECO stage
# ------------------------------------------------------------------------------

# $(1): run name, $(2): fault of tests/faults/eco_metal_fault.tcl, $(3):
# ECO_METAL_ONLY, $(4): the stop it must report, $(5): settings of the run.
# The stage must stop and write no database.
define eco_metal_fault
	@rm -f $(GUARD_DIR)/logs/$(1).log $(GUARD_DIR)/$(1).odb
	@ECO_NAME=$(1) ECO_EDIT=tests/faults/eco_metal_fault.tcl ECO_FAULT=$(2) ECO_METAL_ONLY=$(3) \
	  ECO_START_CHAINS=$(REPORT_DIR)/scan_chains.rpt ECO_REMOVE_FILL=0 ECO_FANOUT=8 ECO_OFF_CHAIN= \
	  CHAIN_LIMIT=$(CHAIN_LIMIT) SPARE_PREFIX=$(SPARE_PREFIX) $(GUARD_RUN) $(5) \
	  GUARD_SCRIPT=flow/common/eco.tcl GUARD_NAME=$(1) \
	  GUARD_INPUT=$(FINAL_ODB) GUARD_OUTPUT=$(GUARD_DIR)/$(1).odb \
	  > $(GUARD_DIR)/$(1).out 2>&1; status=$$?; \
	  log=$(GUARD_DIR)/logs/$(1).log; \
	  grep -h "^planted:\|stopped\|moved:\|^CHAIN TRACE F\|^miss:" $$log | sort -u; \
	  if [ $$status -ne 0 ] && [ ! -f $(GUARD_DIR)/$(1).odb ] && grep -q "$(4)" $$log; then \
	    echo "selftest: $(1) stopped the stage"; \
	  else echo "SELFTEST FAILED: $$log (exit $$status)"; exit 1; fi
endef

eco-metal-fault:
	$(call need_database,$(FINAL_ODB))
	$(call need_database,$(REPORT_DIR)/scan_chains.rpt)
	@mkdir -p $(GUARD_DIR)
	$(call eco_metal_fault,eco_moved,moved,1,stopped$(comma) metal-only ECO after the edit$(comma) cells 1 moved: u_trig_seq.u_ts_counter.ts_now_q)
	$(call eco_metal_fault,eco_added,added,1,stopped$(comma) metal-only ECO after the edit$(comma) cells 1 added: eco_trial_buffer (sg13g2_buf_2))
	$(call eco_metal_fault,eco_off_chain,off_chain,1,CHAIN TRACE FAULT: used spare flop spare_10_sdfrbpq_1_0 is on no chain)
	$(call eco_metal_fault,eco_moved_functional,moved,0,held cells moved: .*u_trig_seq.u_ts_counter.ts_now_q)
	$(call eco_metal_fault,eco_setup_margin,none,1,stopped$(comma) metal-only ECO not repaired: 2 scenes miss,SETUP_SLACK_MARGIN=1.0)

endif
