# ==============================================================================
# Makefile: Balbriggan-TRU build and checks
# ==============================================================================

include tools/tools.mk
include checks.mk
include ci.mk
include flow/guards.mk

.DEFAULT_GOAL := all

export FLOW_HOME   ?= /opt/orfs/flow
export FLOW_COMMON := $(CURDIR)/flow/common

BUILD := build

.DELETE_ON_ERROR:
.PHONY: all synth-slice place-slice synth-top place-top place route-slice final-slice \
        final-top flow-timing flow-timing-selftest handoff handoff-slice handoff-check handoff-selftest signoff-slice signoff model bench bench-run bench-periods bench-sweep bench-faults bench-late-crossings \
        ci-flow equivalence-slice check-floorplan \
        check-floorplan-selftest FORCE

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
	$(MAKE) --no-print-directory LEVEL=tru_slice route

final-slice:
	$(MAKE) --no-print-directory LEVEL=tru_slice final

final-top: final-slice
	$(MAKE) --no-print-directory LEVEL=tru_top final

# Sign-off options for every whole run (--release, --record)
SIGNOFF_FLAGS ?=

# The whole sign-off of the slice on its final layout
signoff-slice: final-slice
	$(SIGNOFF) run signoff/tru_slice.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/tru_slice

# Both levels from the RTL to GDS, the whole sign-off of the slice and of the
# top, one after the other, and the project's own checks on the final
# netlists and the sign-off outputs. Every step runs; make fails if any of
# them failed.
SIGNOFF_FAILED := $(BUILD)/signoff/failed

# The sign-off runs stand on lines of their own, without $(MAKE), so that
# make -n prints them rather than running them
signoff: final-top
	@mkdir -p $(BUILD)/signoff && rm -f $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/tru_slice.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/tru_slice || echo tru_slice >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/tru_top.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/tru_top || echo tru_top >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -k checks \
	  TOP_NETLIST=$(BUILD)/tru_top/final/tru_top.v \
	  SLICE_NETLIST=$(BUILD)/tru_slice/final/tru_slice.v || echo checks >> $(SIGNOFF_FAILED)
	@test ! -f $(SIGNOFF_FAILED) || { echo "FAILED: make signoff: $$(cat $(SIGNOFF_FAILED) | tr '\n' ' ')failed"; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# Views, constraints by mode, pin orders, scan chains and drop reports of both
# levels from the final layouts of the current release, with the sign-off
# runs' outputs in $(BUILD)/signoff.
handoff: final-top
	$(MAKE) --no-print-directory LEVEL=tru_slice handoff-level
	$(MAKE) --no-print-directory $(HANDOFF_TOP) handoff-level

handoff-slice: final-slice
	$(MAKE) --no-print-directory LEVEL=tru_slice handoff-level

HANDOFF_ROOT      ?= $(BUILD)/handoff
HANDOFF_CHECK_DIR ?= $(HANDOFF_ROOT)/check
HANDOFF_LEVELS    := tru_slice:func,scan_shift tru_top:func_on,func_off,scan_shift

# The tables read each level's sign-off run from a folder of links named by
# level.
HANDOFF_TOP_RUN    = $(BUILD)/signoff/tru_top
HANDOFF_TOP        = LEVEL=tru_top
HANDOFF_RUNS      := $(HANDOFF_ROOT)/signoff_runs

define handoff_runs
	@rm -rf $(HANDOFF_RUNS) && mkdir -p $(HANDOFF_RUNS)
	@test -f $(BUILD)/signoff/tru_slice/report.json && test -f $(HANDOFF_TOP_RUN)/report.json \
	  || { echo "FAILED: the sign-off runs of tru_slice and tru_top are missing"; exit 1; }
	ln -s $$(realpath $(BUILD)/signoff/tru_slice) $(HANDOFF_RUNS)/tru_slice
	ln -s $$(realpath $(HANDOFF_TOP_RUN)) $(HANDOFF_RUNS)/tru_top
endef

# Largest gap in worst slack, at any mode and corner, between the hand-off
# parasitics and sign-off's own
HANDOFF_TOLERANCE_PS ?= 20

# Each mode's constraints at each corner in a fresh timing session, on the
# hand-off files alone, against the sign-off's slacks. It builds nothing.
handoff-check:
	@rm -rf $(HANDOFF_CHECK_DIR)
	$(call handoff_runs)
	$(MAKE) --no-print-directory LEVEL=tru_slice handoff-check-level
	$(MAKE) --no-print-directory $(HANDOFF_TOP) handoff-check-level SLICE_VIEWS=$(HANDOFF_ROOT)/tru_slice
	$(PYTHON) scripts/handoff_table.py --results $(HANDOFF_CHECK_DIR) --signoff $(HANDOFF_RUNS) \
	    $(foreach level,$(HANDOFF_LEVELS),--level $(subst $(comma), ,$(subst :, ,$(level)))) \
	    --parasitics-tolerance-ps $(HANDOFF_TOLERANCE_PS) --output $(HANDOFF_CHECK_DIR)/timing.rst

# The flow's worst setup and hold of every mode and corner on the final
# layouts against the sign-off runs' figures; more than TIMING_TOLERANCE_PS
# apart fails
TIMING_TOLERANCE_PS ?= 20

flow-timing: final-top
	$(MAKE) --no-print-directory LEVEL=tru_slice flow-timing-level
	$(MAKE) --no-print-directory LEVEL=tru_top flow-timing-level
	$(PYTHON) scripts/timing_table.py --results $(BUILD) --signoff $(BUILD)/signoff \
	    $(foreach level,$(HANDOFF_LEVELS),--level $(subst $(comma), ,$(subst :, ,$(level)))) \
	    --tolerance-ps $(TIMING_TOLERANCE_PS) --output $(BUILD)/timing.rst

# A top whose slow parasitics are the nominal extraction, as the flow read
# them before: the table must find its functional setup too far from
# sign-off's. A results folder without the slice's files must fail too.
FLOW_TIMING_FAULT_DIR := $(BUILD)/flow_timing_fault

flow-timing-selftest:
	@rm -rf $(FLOW_TIMING_FAULT_DIR) && mkdir -p $(FLOW_TIMING_FAULT_DIR)/final
	ln -s $$(realpath $(BUILD)/tru_top/final/tru_top.odb) $(FLOW_TIMING_FAULT_DIR)/final/tru_top.odb
	ln -s $$(realpath $(BUILD)/tru_top/final/tru_top_typ.spef) $(FLOW_TIMING_FAULT_DIR)/final/tru_top_slow.spef
	$(MAKE) --no-print-directory LEVEL=tru_top FINAL_ODB=$(FLOW_TIMING_FAULT_DIR)/final/tru_top.odb \
	  TIMING_DIR=$(FLOW_TIMING_FAULT_DIR)/tru_top/timing LOG_DIR=$(FLOW_TIMING_FAULT_DIR)/logs \
	  REPORT_DIR=$(FLOW_TIMING_FAULT_DIR)/reports $(FLOW_TIMING_FAULT_DIR)/tru_top/timing/func_on.slow.txt
	@for corner in typ fast; do test -f $(BUILD)/tru_top/timing/func_on.$$corner.txt \
	  || { echo "FAILED: run make flow-timing first"; exit 1; }; \
	  ln -s $$(realpath $(BUILD)/tru_top/timing/func_on.$$corner.txt) $(FLOW_TIMING_FAULT_DIR)/tru_top/timing/; done
	@$(PYTHON) scripts/timing_table.py --results $(FLOW_TIMING_FAULT_DIR) --signoff $(BUILD)/signoff \
	  --level tru_top func_on --tolerance-ps $(TIMING_TOLERANCE_PS) --output $(FLOW_TIMING_FAULT_DIR)/nominal.rst \
	  > $(FLOW_TIMING_FAULT_DIR)/nominal.log 2>&1; status=$$?; \
	  grep -h "FLOW TIMING FAIL" $(FLOW_TIMING_FAULT_DIR)/nominal.log | head -3; \
	  if [ $$status -ne 0 ] && grep -q "FLOW TIMING FAIL: more than .* tru_top func_on slow setup" $(FLOW_TIMING_FAULT_DIR)/nominal.log; then \
	    echo "selftest: the nominal parasitics at the slow corner failed the table"; \
	  else echo "SELFTEST FAILED: $(FLOW_TIMING_FAULT_DIR)/nominal.log (exit $$status)"; exit 1; fi
	@$(PYTHON) scripts/timing_table.py --results $(FLOW_TIMING_FAULT_DIR) --signoff $(BUILD)/signoff \
	  --level tru_slice func --tolerance-ps $(TIMING_TOLERANCE_PS) --output $(FLOW_TIMING_FAULT_DIR)/missing.rst \
	  > $(FLOW_TIMING_FAULT_DIR)/missing.log 2>&1; status=$$?; \
	  grep -h "FLOW TIMING FAIL" $(FLOW_TIMING_FAULT_DIR)/missing.log | head -1; \
	  if [ $$status -ne 0 ] && grep -q "FLOW TIMING FAIL: .*func.slow.txt" $(FLOW_TIMING_FAULT_DIR)/missing.log; then \
	    echo "selftest: the missing results failed the table"; \
	  else echo "SELFTEST FAILED: $(FLOW_TIMING_FAULT_DIR)/missing.log (exit $$status)"; exit 1; fi

# Seven bad inputs: for the check, a hand-off folder without the slice's
# scan-shift constraints, one whose functional constraints hold no clock and
# so time no path, one whose functional constraints source the sign-off's
# port budget script, and a top whose slow parasitics are the nominal
# extraction; for the contents list, a GDS that is not the one signed off;
# for the drop reports, a rail without the solver's voltages; for the scan
# DEF, a chain list whose first two flops are swapped.
HANDOFF_FAULT_DIR := $(BUILD)/handoff_fault

handoff-selftest:
	@rm -rf $(HANDOFF_FAULT_DIR) && mkdir -p $(HANDOFF_FAULT_DIR)/tru_slice
	@for file in $(HANDOFF_ROOT)/tru_slice/*; do ln -s $$(realpath $$file) $(HANDOFF_FAULT_DIR)/tru_slice/; done
	rm $(HANDOFF_FAULT_DIR)/tru_slice/tru_slice.scan_shift.sdc
	@$(MAKE) --no-print-directory LEVEL=tru_slice handoff-check-level HANDOFF_ROOT=$(HANDOFF_FAULT_DIR) \
	  HANDOFF_MODES=scan_shift > $(HANDOFF_FAULT_DIR)/missing.log 2>&1; status=$$?; \
	  grep -h "is missing" $(HANDOFF_FAULT_DIR)/missing.log | head -2; \
	  if [ $$status -ne 0 ] && grep -q "tru_slice.scan_shift.sdc is missing" $(HANDOFF_FAULT_DIR)/missing.log; then \
	    echo "selftest: the missing mode stopped the check"; \
	  else echo "SELFTEST FAILED: $(HANDOFF_FAULT_DIR)/missing.log (exit $$status)"; exit 1; fi
	rm $(HANDOFF_FAULT_DIR)/tru_slice/tru_slice.func.sdc
	{ grep -E "^(current_design|set_units|set_load)" $(HANDOFF_ROOT)/tru_slice/tru_slice.func.sdc; \
	  echo "set_input_delay 1.0 [get_ports {prb_valid}]"; } > $(HANDOFF_FAULT_DIR)/tru_slice/tru_slice.func.sdc
	@$(MAKE) --no-print-directory LEVEL=tru_slice handoff-check-level HANDOFF_ROOT=$(HANDOFF_FAULT_DIR) \
	  HANDOFF_MODES=func > $(HANDOFF_FAULT_DIR)/no_clock.log 2>&1; status=$$?; \
	  grep -h "no setup slack" $(HANDOFF_FAULT_DIR)/no_clock.log | head -2; \
	  if [ $$status -ne 0 ] && grep -q "no setup slack" $(HANDOFF_FAULT_DIR)/no_clock.log; then \
	    echo "selftest: the slack that could not be read stopped the check"; \
	  else echo "SELFTEST FAILED: $(HANDOFF_FAULT_DIR)/no_clock.log (exit $$status)"; exit 1; fi
	{ echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF_ROOT)/tru_slice/tru_slice.func.sdc; } \
	  > $(HANDOFF_FAULT_DIR)/tru_slice/tru_slice.func.sdc
	@$(MAKE) --no-print-directory LEVEL=tru_slice handoff-check-level HANDOFF_ROOT=$(HANDOFF_FAULT_DIR) \
	  HANDOFF_MODES=func > $(HANDOFF_FAULT_DIR)/sourced.log 2>&1; status=$$?; \
	  grep -h "reads another file" $(HANDOFF_FAULT_DIR)/sourced.log | head -2; \
	  if [ $$status -ne 0 ] && grep -q "reads another file" $(HANDOFF_FAULT_DIR)/sourced.log; then \
	    echo "selftest: the constraints that source a file stopped the check"; \
	  else echo "SELFTEST FAILED: $(HANDOFF_FAULT_DIR)/sourced.log (exit $$status)"; exit 1; fi
	@mkdir -p $(HANDOFF_FAULT_DIR)/tru_top
	@for file in $(HANDOFF_ROOT)/tru_top/*; do ln -s $$(realpath $$file) $(HANDOFF_FAULT_DIR)/tru_top/; done
	ln -sf $$(realpath $(HANDOFF_ROOT)/tru_top/tru_top_typ.spef) $(HANDOFF_FAULT_DIR)/tru_top/tru_top_slow.spef
	$(call handoff_runs)
	@$(MAKE) --no-print-directory $(HANDOFF_TOP) handoff-check-level HANDOFF_ROOT=$(HANDOFF_FAULT_DIR) \
	  HANDOFF_MODES=func_on SLICE_VIEWS=$(HANDOFF_ROOT)/tru_slice > $(HANDOFF_FAULT_DIR)/nominal.log 2>&1 \
	  && $(PYTHON) scripts/handoff_table.py --results $(HANDOFF_FAULT_DIR)/check --signoff $(HANDOFF_RUNS) \
	    --level tru_top func_on --parasitics-tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	    --output $(HANDOFF_FAULT_DIR)/nominal.rst >> $(HANDOFF_FAULT_DIR)/nominal.log 2>&1; status=$$?; \
	  grep -h "HANDOFF CHECK FAIL" $(HANDOFF_FAULT_DIR)/nominal.log | head -2; \
	  if [ $$status -ne 0 ] && grep -q "HANDOFF CHECK FAIL: parasitics .* tru_top func_on slow setup" $(HANDOFF_FAULT_DIR)/nominal.log; then \
	    echo "selftest: the nominal parasitics at the slow corner stopped the check"; \
	  else echo "SELFTEST FAILED: $(HANDOFF_FAULT_DIR)/nominal.log (exit $$status)"; exit 1; fi
	rm $(HANDOFF_FAULT_DIR)/tru_slice/tru_slice.gds
	{ cat $(HANDOFF_ROOT)/tru_slice/tru_slice.gds; printf '\0'; } > $(HANDOFF_FAULT_DIR)/tru_slice/tru_slice.gds
	@$(PYTHON) scripts/handoff_readme.py $(HANDOFF_FAULT_DIR)/tru_slice --level tru_slice --modes func \
	  --rails VDD_CAP VSS --final-gds $(BUILD)/tru_slice/final/tru_slice.gds \
	  --signoff-report $(BUILD)/signoff/tru_slice/report.json > $(HANDOFF_FAULT_DIR)/gds.log 2>&1; status=$$?; \
	  cat $(HANDOFF_FAULT_DIR)/gds.log; \
	  if [ $$status -ne 0 ] && grep -q "tru_slice.gds differs" $(HANDOFF_FAULT_DIR)/gds.log; then \
	    echo "selftest: the GDS that was not signed off stopped the contents list"; \
	  else echo "SELFTEST FAILED: $(HANDOFF_FAULT_DIR)/gds.log (exit $$status)"; exit 1; fi
	@mkdir -p $(HANDOFF_FAULT_DIR)/signoff/ir
	@ln -sf $$(realpath $(BUILD)/signoff/tru_slice/report.json) $(HANDOFF_FAULT_DIR)/signoff/
	@for file in $(BUILD)/signoff/tru_slice/ir/VDD_CAP.* $(BUILD)/signoff/tru_slice/ir/VSS.log; do \
	  ln -sf $$(realpath $$file) $(HANDOFF_FAULT_DIR)/signoff/ir/; done
	@$(PYTHON) scripts/drop_map.py --level tru_slice --nets VDD_CAP VSS --signoff $(HANDOFF_FAULT_DIR)/signoff \
	  --config signoff/tru_slice.toml --def $(BUILD)/tru_slice/final/tru_slice.def \
	  --reports $(HANDOFF_FAULT_DIR)/ir --pictures $(HANDOFF_FAULT_DIR)/ir > $(HANDOFF_FAULT_DIR)/ir.log 2>&1; \
	  status=$$?; grep "FAIL" $(HANDOFF_FAULT_DIR)/ir.log; \
	  if [ $$status -ne 0 ] && grep -q "DROP MAP FAIL: tru_slice VSS" $(HANDOFF_FAULT_DIR)/ir.log; then \
	    echo "selftest: the rail without voltages stopped the drop reports"; \
	  else echo "SELFTEST FAILED: $(HANDOFF_FAULT_DIR)/ir.log (exit $$status)"; exit 1; fi
	awk '/^#/ { print; next } $$2 == 0 && !done { first = $$0; next } \
	  first != "" && !done { print $$1, 0, $$3; split(first, word); print word[1], 1, word[3]; done = 1; next } { print }' \
	  $(BUILD)/tru_slice/reports/scan_chains.rpt > $(HANDOFF_FAULT_DIR)/swapped_chains.rpt
	@$(PYTHON) scripts/scan_def.py --def $(BUILD)/tru_slice/final/tru_slice.def --chains $(HANDOFF_FAULT_DIR)/swapped_chains.rpt \
	  --config flow/tru_slice/config.mk --scan-def $(HANDOFF_FAULT_DIR)/tru_slice.scan.def \
	  --lengths $(HANDOFF_FAULT_DIR)/tru_slice.chains > $(HANDOFF_FAULT_DIR)/scan.log 2>&1; status=$$?; \
	  cat $(HANDOFF_FAULT_DIR)/scan.log; \
	  if [ $$status -ne 0 ] && grep -q "SCAN DEF FAIL: scan_in\[0\] reaches .* the report starts chain 0 with" $(HANDOFF_FAULT_DIR)/scan.log; then \
	    echo "selftest: the swapped chain list stopped the scan DEF"; \
	  else echo "SELFTEST FAILED: $(HANDOFF_FAULT_DIR)/scan.log (exit $$status)"; exit 1; fi

# ------------------------------------------------------------------------------
# DRC with the kit's extra rules
# ------------------------------------------------------------------------------

# A release run leaves the kit's extra rules out at these sizes, so they run
# once on each final GDS, the drc check alone, each in a folder of its own
.PHONY: drc-extra

drc-extra: final-top
	@status=0; \
	$(SIGNOFF) run signoff/tru_slice.drc_extra.toml --only drc --out $(BUILD)/signoff/drc_extra_slice || status=1; \
	$(SIGNOFF) run signoff/tru_top.drc_extra.toml --only drc --out $(BUILD)/signoff/drc_extra_top || status=1; \
	test $$status -eq 0 || { echo "FAILED: DRC with the extra rules"; exit 1; }

# ------------------------------------------------------------------------------
# Release figures
# ------------------------------------------------------------------------------

# This release's figures from its sign-off runs against release 2.0's, with
# every slack loss over RELEASE_LOSS_PS listed for tracing
RELEASE_BEFORE  ?= runs/release_2_0_figures.csv
RELEASE_LOSS_PS ?= 50

.PHONY: release-table

release-table:
	@mkdir -p $(BUILD)/release
	$(PYTHON) scripts/release_table.py --extract tru_slice $(BUILD)/signoff/tru_slice/report.json \
	    --extract tru_top $(BUILD)/signoff/tru_top/report.json \
	    --source "the sign-off runs in $(BUILD)/signoff" --output $(BUILD)/release/figures.csv
	$(PYTHON) scripts/release_table.py --before $(RELEASE_BEFORE) --after $(BUILD)/release/figures.csv \
	    --loss-ps $(RELEASE_LOSS_PS) --output $(BUILD)/release/table.rst

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

model:
	$(MAKE) -C model

bench:
	$(SIGNOFF) run signoff/tru_top.toml --only lock,design,bench

# The bench with clk_core at a given period (make bench-run PERIOD=7.5), at the
# design's period when none is given.
PERIOD       ?=
BENCH_DESIGN ?= designs/tru_top.json
BENCH_PERIODS := 8.333 7.9 7.5
bench-run:
	sh tb/run.sh $(if $(PERIOD),--period $(PERIOD)) --design $(BENCH_DESIGN) \
	  $(BUILD)/bench/$(basename $(notdir $(BENCH_DESIGN)))_$(or $(PERIOD),design)

# Every run at 8.333, 7.9 and 7.5 ns
bench-periods:
	status=0; \
	for period in $(BENCH_PERIODS); do \
	  $(MAKE) --no-print-directory bench-run PERIOD=$$period || status=1; \
	done; \
	test $$status -eq 0

# Each faulty RTL copy of tests/faults/bench fails the run that its header
# names
bench-faults:
	bash tb/faults.sh --jobs 3 $(BUILD)/bench/faults

# Each copy of tests/crossings, with one more edge in some synchronisers,
# passes the run that its header names and fails it under the rule before
bench-late-crossings:
	bash tb/late_crossings.sh $(BUILD)/bench/late_crossings

# Every run in SWEEP_COUNT clock settings (core period, link and ring offsets
# and phases) drawn from SWEEP_SEED
SWEEP_COUNT ?= 24
SWEEP_SEED  ?= 1
SWEEP_JOBS  ?= 8
bench-sweep:
	sh tb/sweep.sh --design $(BENCH_DESIGN) --count $(SWEEP_COUNT) --seed $(SWEEP_SEED) --jobs $(SWEEP_JOBS) \
	  $(BUILD)/bench/sweep_$(basename $(notdir $(BENCH_DESIGN)))_$(SWEEP_SEED)

# The slice through global placement, held to its constraints, macros and
# supplies, then the floorplan rules and the equivalence of its netlist.
ci-flow:
	$(MAKE) --no-print-directory LEVEL=tru_slice flow-checks

equivalence-slice:
	$(MAKE) --no-print-directory LEVEL=tru_slice equivalence

check-floorplan:
	$(MAKE) --no-print-directory LEVEL=tru_slice floorplan-rules

# Planted spare cases: two groups and two registers that pass as they are in
# spares_good, and in each folder of spares_bad one fault that must fail its
# own rule and no other
SPARE_CASE_FLAGS = --spares-only --after-tree --config flow/tru_slice/config.mk \
  --registers tests/cases/floorplan_bad/registers.rpt \
  --set SPARE_GROUPS=2 --set 'SPARE_TAP_CELLS=clk_tap_*' --set SPARE_TAP_CLEARANCE=30
SPARE_CASES := $(notdir $(wildcard tests/cases/spares_bad/*))

# Planted ECO cases: in spares_eco an ECO has taken a flop, an inverter and
# the tie-high cell of group 00 into use, which passes with its report and
# breaks the tie, clock and output rules without it. Each folder of
# spares_eco_bad holds one fault of an ECO's layout.
SPARE_ECO_CASES := $(notdir $(wildcard tests/cases/spares_eco_bad/*))

check-floorplan-selftest:
	$(PYTHON) scripts/check_floorplan.py --expect-fail keepout,utilization,orientation,pins,layers,scan \
	    --config flow/tru_slice/config.mk \
	    --registers tests/cases/floorplan_bad/registers.rpt \
	    tests/cases/floorplan_bad/tru_slice.def
	$(PYTHON) scripts/check_floorplan.py $(SPARE_CASE_FLAGS) \
	    --chains tests/cases/spares_good/scan_chains.rpt tests/cases/spares_good/tru_slice.def
	@test -n "$(SPARE_CASES)" || { echo "no planted spare case in tests/cases/spares_bad"; exit 1; }
	@for case in $(SPARE_CASES); do \
	  echo "planted case $$case"; \
	  output=$$($(PYTHON) scripts/check_floorplan.py $(SPARE_CASE_FLAGS) --expect-fail $$case \
	    --chains tests/cases/spares_bad/$$case/scan_chains.rpt tests/cases/spares_bad/$$case/tru_slice.def 2>&1); \
	  status=$$?; \
	  printf '%s\n' "$$output" | grep -E '^(FAIL|self-test)|Error'; \
	  test $$status -eq 0 || exit 1; \
	done
	$(PYTHON) scripts/check_floorplan.py $(SPARE_CASE_FLAGS) --used-spares tests/cases/spares_eco/spares_used.rpt \
	    --chains tests/cases/spares_eco/scan_chains.rpt tests/cases/spares_eco/tru_slice.def
	$(PYTHON) scripts/check_floorplan.py $(SPARE_CASE_FLAGS) --expect-fail spare_chain,spare_clock,spare_output,spare_tie \
	    --chains tests/cases/spares_eco/scan_chains.rpt tests/cases/spares_eco/tru_slice.def
	@test -n "$(SPARE_ECO_CASES)" || { echo "no planted ECO case in tests/cases/spares_eco_bad"; exit 1; }
	@for case in $(SPARE_ECO_CASES); do \
	  echo "planted ECO case $$case"; \
	  folder=tests/cases/spares_eco_bad/$$case; \
	  output=$$($(PYTHON) scripts/check_floorplan.py $(SPARE_CASE_FLAGS) --expect-fail $$case \
	    --used-spares $$folder/spares_used.rpt --chains $$folder/scan_chains.rpt $$folder/tru_slice.def 2>&1); \
	  status=$$?; \
	  printf '%s\n' "$$output" | grep -E '^(FAIL|self-test)|Error'; \
	  test $$status -eq 0 || exit 1; \
	done

# ==============================================================================
# One level, by LEVEL=name
# ==============================================================================

ifdef LEVEL

include flow/$(LEVEL)/config.mk
-include flow/$(LEVEL)/eco.mk

export FLOW_DIR   := $(CURDIR)/flow/$(LEVEL)
LEVEL_DIR         := $(BUILD)/$(LEVEL)
export LOG_DIR    := $(LEVEL_DIR)/logs
export REPORT_DIR := $(LEVEL_DIR)/reports
RESULT_DIR        := $(LEVEL_DIR)/pnr
CONFIG            := flow/$(LEVEL)/config.mk
COMMON_TCL        := $(addprefix flow/common/,load.tcl open.tcl report.tcl dead_cells.tcl tracks.tcl route_layers.tcl wire_rc.tcl) $(LAYOUT_HOOKS)
ROUTED_TCL        := flow/common/parasitics.tcl flow/common/extract_rc.tcl
ECO_TCL           := $(addprefix flow/common/,eco_route.tcl eco_antenna.tcl eco_timing.tcl) $(ECO_HOOKS)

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

.PHONY: synth placed routed route flow-checks equivalence floorplan-rules picture

synth: $(SYNTH_V)

$(LEVEL_DIR)/synth/synth.sha: STAMP_TEXT = $(RTL_FILES)
$(LEVEL_DIR)/synth/synth.sha: $(RTL_FILES) $(SDC_FILE) $(CONFIG) tools/synth.tcl $(LEVEL_VIEWS) FORCE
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
$(RESULT_DIR)/$(1).sha: $(2) flow/common/$(1).tcl $(COMMON_TCL) $(3) $(CONFIG) $(SDC_FILE) $(LEVEL_VIEWS) FORCE
	$$(stamp)

$(RESULT_DIR)/$(1).odb: $(RESULT_DIR)/$(1).sha
	$$(call run_layout,flow/common/$(1).tcl,$(1),$(2),$$@)
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_V),flow/$(LEVEL)/floorplan.tcl flow/common/scan_swap.tcl $(SLICE_LEF)))
$(eval $(call layout_stage,pdn,$(RESULT_DIR)/floorplan.odb,flow/$(LEVEL)/pdn.tcl))
$(eval $(call layout_stage,global_place,$(RESULT_DIR)/pdn.odb,flow/$(LEVEL)/place.tcl flow/common/scan_stitch.tcl \
  flow/common/spares.tcl $(SPARE_TCL)))
$(eval $(call layout_stage,detail_place,$(RESULT_DIR)/global_place.odb,flow/$(LEVEL)/place.tcl))
$(eval $(call layout_stage,clock_tree,$(RESULT_DIR)/detail_place.odb,flow/$(LEVEL)/place.tcl flow/common/clock_domains.tcl $(CLOCK_TRUNK_TCL)))
$(eval $(call layout_stage,global_route,$(RESULT_DIR)/clock_tree.odb,))
$(eval $(call layout_stage,detail_route,$(RESULT_DIR)/global_route.odb,))

# ECO stages of a level (ECO_STAGES in its eco.mk) run in order on the
# routed database, each from flow/LEVEL/NAME.tcl, with ECO_SDC_NAME as its
# constraints where it needs another mode's.
define eco_stage
$(RESULT_DIR)/$(1).sha: $(2) flow/$(LEVEL)/$(1).tcl flow/$(LEVEL)/eco.mk $(COMMON_TCL) $(ROUTED_TCL) $(ECO_TCL) $(CONFIG) $(or $(ECO_SDC_$(1)),$(SDC_FILE)) \
    $(foreach mode,$(ECO_MODES),constraints/$(DESIGN_NAME).$(mode).sdc) $(LEVEL_VIEWS) FORCE
	$$(stamp)

$(RESULT_DIR)/$(1).odb: export SDC_FILE := $(or $(ECO_SDC_$(1)),$(SDC_FILE))
$(RESULT_DIR)/$(1).odb: $(RESULT_DIR)/$(1).sha
	$$(call run_layout,flow/$(LEVEL)/$(1).tcl,$(1),$(2),$$@)
endef

ROUTED_ODB := $(RESULT_DIR)/detail_route.odb
$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage,$(stage),$(ROUTED_ODB)))$(eval ROUTED_ODB := $(RESULT_DIR)/$(stage).odb))

placed: $(RESULT_DIR)/detail_place.odb picture

routed: $(RESULT_DIR)/global_route.odb

route: $(RESULT_DIR)/detail_route.odb

# ------------------------------------------------------------------------------
# Final layout, GDS and hand-off views
# ------------------------------------------------------------------------------

FINAL_DIR  := $(LEVEL_DIR)/final
FINAL_ODB  := $(FINAL_DIR)/$(DESIGN_NAME).odb
FINAL_GDS  := $(FINAL_DIR)/$(DESIGN_NAME).gds
FINAL_LEF  := $(FINAL_DIR)/$(DESIGN_NAME).lef
FINAL_LIBS := $(foreach corner,slow typ fast,$(FINAL_DIR)/$(DESIGN_NAME)_$(corner).lib)

.PHONY: final views

final: $(FINAL_GDS) views

views: $(FINAL_LEF) $(FINAL_LIBS)

$(FINAL_DIR)/final.sha: $(ROUTED_ODB) flow/common/final.tcl $(COMMON_TCL) $(ROUTED_TCL) $(CONFIG) $(SDC_FILE) $(LEVEL_VIEWS) FORCE
	$(stamp)

$(FINAL_ODB): $(FINAL_DIR)/final.sha
	$(call run_layout,flow/common/final.tcl,final,$(ROUTED_ODB),$@)

$(FINAL_GDS): $(FINAL_ODB) flow/common/stream_gds.py
	$(PIN) $(PYTHON) flow/common/stream_gds.py --def $(FINAL_DIR)/$(DESIGN_NAME).def \
	    --tech $(PLATFORM_DIR)/sg13g2.lyt --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	    --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(LOG_DIR)/stream.log 2>&1 \
	    || { rm -f $@; tail -20 $(LOG_DIR)/stream.log; exit 1; }
	@tail -1 $(LOG_DIR)/stream.log

$(FINAL_LEF): export ABSTRACT_LEF := $(FINAL_LEF)
$(FINAL_LEF): $(FINAL_ODB) flow/common/abstract.tcl
	$(call run_layout,flow/common/abstract.tcl,final_abstract,$(FINAL_ODB),$@)

# Each corner's view is written in a session of its own
VIEW_LIBS_slow := $(LIB_FILES) $(ADDITIONAL_LIBS)
VIEW_LIBS_typ  := $(TYP_LIB_FILES) $(ADDITIONAL_TYP_LIBS)
VIEW_LIBS_fast := $(FAST_LIB_FILES) $(ADDITIONAL_FAST_LIBS)

define view_rule
$(FINAL_DIR)/$(DESIGN_NAME)_$(1).lib: export VIEW_CORNER := $(1)
$(FINAL_DIR)/$(DESIGN_NAME)_$(1).lib: export VIEW_LIBS := $(VIEW_LIBS_$(1))
$(FINAL_DIR)/$(DESIGN_NAME)_$(1).lib: export VIEW_DIR := $(FINAL_DIR)
$(FINAL_DIR)/$(DESIGN_NAME)_$(1).lib: $(FINAL_ODB) flow/common/views.tcl
	$$(call run_layout,flow/common/views.tcl,view_$(1),$(FINAL_ODB),$$@)
endef
$(foreach corner,slow typ fast,$(eval $(call view_rule,$(corner))))

# Supply feed points of the level's own IR run, where the level above feeds it
.PHONY: ir-sources
ir-sources: export SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
ir-sources: $(FINAL_ODB) flow/$(LEVEL)/ir_sources.tcl
	$(call run_layout,flow/$(LEVEL)/ir_sources.tcl,ir_sources,$(FINAL_ODB),$(FINAL_DIR)/ir_sources.odb)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF_DIR     := $(HANDOFF_ROOT)/$(DESIGN_NAME)
HANDOFF_MODES   ?= $(subst $(comma), ,$(patsubst $(DESIGN_NAME):%,%,$(filter $(DESIGN_NAME):%,$(HANDOFF_LEVELS))))
HANDOFF_RAILS   := $(POWER_NET) $(SLICE_POWER_NET) $(GROUND_NET)
HANDOFF_SIGNOFF := $(BUILD)/signoff/$(DESIGN_NAME)
HANDOFF_CONFIG  ?= signoff/$(DESIGN_NAME).toml
HANDOFF_COPIES  := $(DESIGN_NAME).gds $(DESIGN_NAME).lef $(DESIGN_NAME).v \
                   $(foreach corner,slow typ fast,$(DESIGN_NAME)_$(corner).lib $(DESIGN_NAME)_$(corner).spef)
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_NAME).$(mode).sdc)
HANDOFF_SCAN    := $(HANDOFF_DIR)/$(DESIGN_NAME).scan.def $(HANDOFF_DIR)/$(DESIGN_NAME).chains
HANDOFF_FILES   := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COPIES) $(DESIGN_NAME).upf $(DESIGN_NAME).pins) \
                   $(HANDOFF_SDCS) $(HANDOFF_SCAN) $(HANDOFF_DIR)/ir/summary.txt

CORNER_slow := slow_1p08V_125C
CORNER_typ  := typ_1p20V_25C
CORNER_fast := fast_1p32V_m40C

.PHONY: handoff-level handoff-check-level

handoff-level: $(HANDOFF_DIR)/README.rst

# The final stage writes these beside its database
$(FINAL_DIR)/$(DESIGN_NAME).def $(FINAL_DIR)/$(DESIGN_NAME).v: | $(FINAL_ODB) ;
$(foreach corner,slow typ fast,$(eval $(FINAL_DIR)/$(DESIGN_NAME)_$(corner).spef: | $(FINAL_ODB) ;))

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COPIES)): $(HANDOFF_DIR)/%: $(FINAL_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME).upf: upf/$(DESIGN_NAME).upf
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME).pins: $(FINAL_DIR)/$(DESIGN_NAME).def scripts/pin_order.py
	@mkdir -p $(@D)
	$(PIN) $(PYTHON) scripts/pin_order.py $< --output $@ || { rm -f $@; exit 1; }

# The chains as the level's report gives them, which in an ECO's folder is
# the ECO's own trace, with the chains of the hardened blocks traced from the
# ports in the final DEF
SCAN_BLOCK_REPORTS := $(foreach block,$(HARDENED_BLOCKS),$(BUILD)/$(block)/reports/scan_chains.rpt)

$(HANDOFF_SCAN) &: $(REPORT_DIR)/scan_chains.rpt $(FINAL_DIR)/$(DESIGN_NAME).def $(CONFIG) scripts/scan_def.py \
    $(SCAN_BLOCK_REPORTS)
	@mkdir -p $(HANDOFF_DIR)
	$(PIN) $(PYTHON) scripts/scan_def.py --def $(FINAL_DIR)/$(DESIGN_NAME).def --chains $(REPORT_DIR)/scan_chains.rpt \
	    --config $(CONFIG) $(foreach block,$(HARDENED_BLOCKS),--block $(block) $(BUILD)/$(block)/reports/scan_chains.rpt \
	    flow/$(block)/config.mk) --scan-def $(word 1,$(HANDOFF_SCAN)) --lengths $(word 2,$(HANDOFF_SCAN)) \
	    || { rm -f $(HANDOFF_SCAN); exit 1; }

# Each mode is read after the tree on the final layout at the slow corner,
# and written back with the port budgets resolved
define handoff_sdc_rule
$(HANDOFF_DIR)/$(DESIGN_NAME).$(1).sdc: export HANDOFF_MODE := $(1)
$(HANDOFF_DIR)/$(DESIGN_NAME).$(1).sdc: export HANDOFF_MODE_SDC := constraints/$(DESIGN_NAME).$(1).sdc
$(HANDOFF_DIR)/$(DESIGN_NAME).$(1).sdc: export HANDOFF_SPEF := $(FINAL_DIR)/$(DESIGN_NAME)_slow.spef
$(HANDOFF_DIR)/$(DESIGN_NAME).$(1).sdc: export VIEW_LIBS := $(VIEW_LIBS_slow)
$(HANDOFF_DIR)/$(DESIGN_NAME).$(1).sdc: $(FINAL_ODB) $(FINAL_DIR)/$(DESIGN_NAME)_slow.spef \
    constraints/$(DESIGN_NAME).$(1).sdc $(wildcard constraints/*.tcl) scripts/handoff_sdc.tcl
	$$(call run_layout,scripts/handoff_sdc.tcl,handoff_sdc_$(1),$(FINAL_ODB),$$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(mode))))

# Drop reports and maps of every rail from the level's sign-off run
$(HANDOFF_DIR)/ir/summary.txt: $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_CONFIG) \
    $(FINAL_DIR)/$(DESIGN_NAME).def scripts/drop_map.py
	@test -f $(HANDOFF_SIGNOFF)/ir/$(GROUND_NET).voltage.csv \
	  || { echo "FAILED: $(HANDOFF_SIGNOFF)/ir holds no drop results; run the level's sign-off first"; exit 1; }
	@mkdir -p $(@D)
	$(PIN) $(PYTHON) scripts/drop_map.py --level $(DESIGN_NAME) --nets $(HANDOFF_RAILS) \
	    --signoff $(HANDOFF_SIGNOFF) --config $(HANDOFF_CONFIG) \
	    --def $(FINAL_DIR)/$(DESIGN_NAME).def --lef $(ADDITIONAL_LEFS) \
	    $(if $(SLICE),--slice-report $(BUILD)/signoff/$(SLICE)/report.json) \
	    --reports $(@D) --pictures $(@D) > $(@D)/drop_map.log || { cat $(@D)/drop_map.log; rm -f $@; exit 1; }
	@cat $@

$(HANDOFF_SIGNOFF)/report.json:
	@echo "FAILED: $@ is missing; run the level's sign-off on the final layout first"; exit 1

$(HANDOFF_DIR)/README.rst: $(HANDOFF_FILES) scripts/handoff_readme.py
	$(PYTHON) scripts/handoff_readme.py $(HANDOFF_DIR) --level $(DESIGN_NAME) --modes $(HANDOFF_MODES) \
	    --rails $(HANDOFF_RAILS) --blocks $(HARDENED_BLOCKS) --final-gds $(FINAL_GDS) \
	    --signoff-report $(wildcard $(BUILD)/signoff/*/report.json) || { rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
# Flow timing by mode and corner
# ------------------------------------------------------------------------------

# Each mode at each corner in a session of its own on the final layout, as
# sign-off times them, for the table against sign-off's slacks
TIMING_DIR := $(LEVEL_DIR)/timing

define mode_timing_rule
$(TIMING_DIR)/$(1).$(2).txt: export TIMING_MODE := $(1)
$(TIMING_DIR)/$(1).$(2).txt: export TIMING_SDC := constraints/$(DESIGN_NAME).$(1).sdc
$(TIMING_DIR)/$(1).$(2).txt: export VIEW_CORNER := $(2)
$(TIMING_DIR)/$(1).$(2).txt: export VIEW_LIBS := $(VIEW_LIBS_$(2))
$(TIMING_DIR)/$(1).$(2).txt: $(FINAL_ODB) flow/common/mode_timing.tcl flow/common/parasitics.tcl constraints/$(DESIGN_NAME).$(1).sdc \
    $(wildcard constraints/*.tcl)
	$$(call run_layout,flow/common/mode_timing.tcl,timing_$(1)_$(2),$(FINAL_ODB),$$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow typ fast,$(eval $(call mode_timing_rule,$(mode),$(corner)))))

.PHONY: flow-timing-level
flow-timing-level: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow typ fast,$(TIMING_DIR)/$(mode).$(corner).txt))

# ------------------------------------------------------------------------------
# Hand-off check
# ------------------------------------------------------------------------------

# $(1): mode, $(2): corner, $(3): parasitics, hand-off or sign-off
define handoff_timing_rule
$(HANDOFF_CHECK_DIR)/$(DESIGN_NAME)/$(1).$(2).$(3).txt: FORCE
	@mkdir -p $$(@D) && rm -f $$@
	@HANDOFF_LEVEL=$(DESIGN_NAME) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(CORNER_$(2)) HANDOFF_PARASITICS=$(3) \
	  HANDOFF_LIBS="$(VIEW_LIBS_$(2))" HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN_NAME).v \
	  HANDOFF_SPEF=$(if $(filter handoff,$(3)),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(2).spef,$(HANDOFF_SIGNOFF)/parasitics/$(CORNER_$(2)).spef) \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(DESIGN_NAME).$(1).sdc HANDOFF_RESULT=$$@ \
	  $(CHECK_PIN) $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/handoff_timing.tcl \
	  > $$(basename $$@).log 2>&1 \
	  || { rm -f $$@; grep -h "^Error\|^Warning" $$(basename $$@).log | head -3; echo "FAILED: $$(basename $$@).log"; exit 1; }
	@cat $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow typ fast,$(foreach parasitics,handoff signoff,\
  $(eval $(call handoff_timing_rule,$(mode),$(corner),$(parasitics))))))

handoff-check-level: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow typ fast,\
  $(foreach parasitics,handoff signoff,$(HANDOFF_CHECK_DIR)/$(DESIGN_NAME)/$(mode).$(corner).$(parasitics).txt)))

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

FINAL_PICTURE := $(LEVEL_DIR)/pictures/$(LEVEL)_final.png

.PHONY: final-picture
final-picture: $(FINAL_PICTURE)

$(FINAL_PICTURE): export PICTURE_DEF := $(FINAL_DIR)/$(DESIGN_NAME).def
$(FINAL_PICTURE): export PICTURE := $(FINAL_PICTURE)
$(FINAL_PICTURE): export PICTURE_WIDTH := 640
$(FINAL_PICTURE): $(FINAL_ODB) flow/common/picture.tcl
	@mkdir -p $(@D)
	$(call run_picture,flow/common/picture.tcl)

# The top's spine with its cells and spare groups, for the floorplan document
SPINE_PICTURE := $(LEVEL_DIR)/pictures/$(LEVEL)_spine.png

.PHONY: spine-picture
spine-picture: $(SPINE_PICTURE)

$(SPINE_PICTURE): export PICTURE_DEF := $(FINAL_DIR)/$(DESIGN_NAME).def
$(SPINE_PICTURE): export PICTURE := $(SPINE_PICTURE)
$(SPINE_PICTURE): export PICTURE_WIDTH := 1600
$(SPINE_PICTURE): export PICTURE_SPINE := 1
$(SPINE_PICTURE): export PICTURE_USED := $(PICTURE_USED)
$(SPINE_PICTURE): $(FINAL_ODB) flow/common/picture.tcl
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
	    --registers $(REPORT_DIR)/synth_registers.rpt --chains $(REPORT_DIR)/scan_chains.rpt $(PLACED_DEF)

endif

include flow/eco_stage.mk

FORCE:
