# ==============================================================================
# checks.mk: the project's own checks beside sign-off
# ==============================================================================

include tools/sim_checks.mk

.PHONY: checks checks-selftest eco-checks xcheck xcheck-rtl xcheck-netlist xcheck-selftest clampcheck clampcheck-rtl \
        clampcheck-netlist clampcheck-selftest bistsim bistsim-selftest \
        irsum irsum-selftest flat-timing flat-timing-selftest scansim scansim-slice scansim-top \
        scansim-selftest slice-shape slice-shape-selftest chain-trace chain-trace-selftest slice-reads slice-reads-selftest slice-bist-selftest check-periods

CHECK_DIR ?= build/checks
PDK_ROOT  ?= /opt/pdk

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

TOP_RTL       := $(call design_files,designs/tru_top.json)
SLICE_RTL     := $(call design_files,designs/tru_slice.json)
TOP_NETLIST   ?= build/tru_top/synth/tru_top.v
SLICE_NETLIST ?= build/tru_slice/synth/tru_slice.v

KIT_REF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELLS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_SRAM  := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_MACROS = $(KIT_SRAM) \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

# The top netlist holds the slices as black boxes, which take the slice
# netlist once it is built and the slice RTL before.
SLICE_MODEL = $(if $(wildcard $(SLICE_NETLIST)),$(SLICE_NETLIST),$(SLICE_RTL))

# clk_core period of the check benches, at the design's 8.333 ns when none
# is given (make xcheck CHECK_PERIOD=7.5, for example)
CHECK_PERIOD ?=
check_clock = $(if $(CHECK_PERIOD),+period_ns=$(CHECK_PERIOD))

# $(1): file list to write, $(2): files
define file_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(2) > $(1)
endef

# $(1): netlist that a run needs
define need_netlist
	@test -f $(1) || { echo "FAILED: $(1) is missing; build it with make synth-top and make synth-slice"; exit 1; }
endef

# $(1): layout result that a run needs
define need_layout
	@test -f $(1) || { echo "FAILED: $(1) is missing; it comes from the layout of its level"; exit 1; }
endef

checks: xcheck rdc-check clampcheck bistsim scansim irsum flat-timing slice-shape floorplan-final chain-trace

checks-selftest: xcheck-selftest rdc-check-selftest clampcheck-selftest bistsim-selftest irsum-selftest \
                 scansim-selftest flat-timing-selftest slice-shape-selftest chain-trace-selftest \
                 spares-used-selftest slice-reads-selftest slice-bist-selftest

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------

XCHECK_DIR   := $(CHECK_DIR)/xcheck
XCHECK_BENCH ?= tb/xcheck_tb.sv
XCHECK_FAULT := tests/faults/xcheck_lost_reset.patch
XCHECK_SCAN_FAULT := tests/faults/xcheck_scan_out_high.patch

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(call file_list,$(XCHECK_DIR)/rtl.f,$(TOP_RTL) $(KIT_CELLS) $(KIT_MACROS) $(XCHECK_BENCH))
	$(call run_simulation,$(XCHECK_DIR)/rtl.f,xcheck_tb,$(XCHECK_DIR)/rtl.log,$(check_clock),XCHECK PASS)
	$(call run_simulation,$(XCHECK_DIR)/rtl.f,xcheck_tb,$(XCHECK_DIR)/rtl_random.log,$(call random_start,11,tru_top) $(check_clock),XCHECK PASS)

xcheck-netlist:
	$(call need_netlist,$(TOP_NETLIST))
	$(call file_list,$(XCHECK_DIR)/netlist.f,$(SLICE_MODEL) $(TOP_NETLIST) $(KIT_CELLS) $(KIT_MACROS) $(XCHECK_BENCH))
	$(call run_simulation,$(XCHECK_DIR)/netlist.f,xcheck_tb,$(XCHECK_DIR)/netlist.log,$(check_clock),XCHECK PASS)
	$(call run_simulation,$(XCHECK_DIR)/netlist.f,xcheck_tb,$(XCHECK_DIR)/netlist_random.log,$(call random_start,12,tru_top) $(check_clock),XCHECK PASS)

xcheck-selftest:
	@mkdir -p $(XCHECK_DIR)/fault
	patch -s -o - rtl/top/pwr_seq.sv $(XCHECK_FAULT) > $(XCHECK_DIR)/fault/pwr_seq.sv
	$(call file_list,$(XCHECK_DIR)/fault.f,$(subst rtl/top/pwr_seq.sv,$(XCHECK_DIR)/fault/pwr_seq.sv,$(TOP_RTL)) $(KIT_CELLS) $(KIT_MACROS) $(XCHECK_BENCH))
	$(call run_simulation_fault,$(XCHECK_DIR)/fault.f,xcheck_tb,$(XCHECK_DIR)/fault.log,,XCHECK FAIL)
	patch -s -o - rtl/top/tru_top.sv $(XCHECK_SCAN_FAULT) > $(XCHECK_DIR)/fault/tru_top.sv
	$(call file_list,$(XCHECK_DIR)/scan_fault.f,$(subst rtl/top/tru_top.sv,$(XCHECK_DIR)/fault/tru_top.sv,$(TOP_RTL)) $(KIT_CELLS) $(KIT_MACROS) $(XCHECK_BENCH))
	$(call run_simulation_fault,$(XCHECK_DIR)/scan_fault.f,xcheck_tb,$(XCHECK_DIR)/scan_fault.log,,held at 0 with test_mode low)

# ------------------------------------------------------------------------------
# Reset-domain crossings
# ------------------------------------------------------------------------------

.PHONY: rdc-check rdc-check-selftest

RDC_DIR    := $(CHECK_DIR)/rdc
RDC_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
RDC_FAULT  := tests/faults/rdc_fifo_both_resets.patch
RDC_ARGS    = --design designs/tru_top.json --models $(RDC_MODELS) --gates 'sg13g2_*' \
              --hold test_mode scan_en --sync '*.meta_q' '*_meta_n_q' \
              --domains clk_core=rst_core_n clk_lnk=rst_lnk_n clk_ring=rst_ring_n

rdc-check:
	python3 scripts/rdc_check.py $(RDC_ARGS) --work $(RDC_DIR)/rtl

# The link FIFOs with each side cleared by both resets: the serialiser and
# the operation register must be reported
rdc-check-selftest:
	@rm -rf $(RDC_DIR)/fault && mkdir -p $(RDC_DIR)/fault/copy
	cp -r rtl $(RDC_DIR)/fault/copy/
	patch -s -p1 -d $(RDC_DIR)/fault/copy --fuzz=0 < $(RDC_FAULT)
	python3 scripts/rdc_check.py $(RDC_ARGS) --root $(RDC_DIR)/fault/copy --work $(RDC_DIR)/fault \
	  > $(RDC_DIR)/fault.log; test $$? -eq 1 && grep "RDC FAIL" $(RDC_DIR)/fault.log \
	  && grep "^RDC VIOLATION: u_link_tx.busy_q .* rst_core_n$$" $(RDC_DIR)/fault.log \
	  && grep "^RDC VIOLATION: u_trig_seq.op_valid_q .* rst_lnk_n$$" $(RDC_DIR)/fault.log

# ------------------------------------------------------------------------------
# Off and on cycle with the clamps
# ------------------------------------------------------------------------------

NETSIM_DIR   := $(CHECK_DIR)/netsim
NETSIM_BENCH ?= tb/tru_model.sv tb/netsim_tb.sv
CLAMP_FAULT  := tests/faults/clamp_open_bit.patch
SRAM_FAULT   := tests/faults/sram_stuck_bit.patch

# The clamp outputs keep their names in the flat netlist as escaped nets, one
# a bit. Every one of the 4 x 186 bits must be found, or the run stops.
define clamp_nets
	@mkdir -p $(dir $(1))
	grep -oE '^\s*wire \\u_clamp[0-3]\.(trg_hit|rd_data|rd_valid|st_[a-z_]+|bist_done|bist_fail)(\[[0-9]+\])? ;' $(TOP_NETLIST) \
	  | sed -E 's/^\s*wire (\\(\S+)) ;/clamp_bit(dut.\1 , "\2");/' > $(1)
	@test $$(wc -l < $(1)) -eq 744 || { echo "FAILED: $$(wc -l < $(1)) clamp output nets in $(TOP_NETLIST), 744 wanted"; exit 1; }
endef

clampcheck: clampcheck-rtl clampcheck-netlist

clampcheck-rtl:
	$(call file_list,$(NETSIM_DIR)/rtl.f,$(TOP_RTL) $(KIT_CELLS) $(KIT_MACROS) $(NETSIM_BENCH))
	$(call run_simulation,$(NETSIM_DIR)/rtl.f,netsim_tb,$(NETSIM_DIR)/clamp_rtl.log,+test=clamp $(check_clock),NETSIM PASS)

clampcheck-netlist:
	$(call need_netlist,$(TOP_NETLIST))
	$(call clamp_nets,$(NETSIM_DIR)/include/clamp_nets.svh)
	$(call file_list,$(NETSIM_DIR)/netlist.f,$(SLICE_MODEL) $(TOP_NETLIST) $(KIT_CELLS) $(KIT_MACROS) $(NETSIM_BENCH))
	$(call run_simulation,$(NETSIM_DIR)/netlist.f,netsim_tb,$(NETSIM_DIR)/clamp_netlist.log,+test=clamp -DNETLIST +incdir+$(NETSIM_DIR)/include $(check_clock),NETSIM PASS)

clampcheck-selftest:
	@mkdir -p $(NETSIM_DIR)/fault
	patch -s -o - rtl/top/clamp.sv $(CLAMP_FAULT) > $(NETSIM_DIR)/fault/clamp.sv
	$(call file_list,$(NETSIM_DIR)/clamp_fault.f,$(subst rtl/top/clamp.sv,$(NETSIM_DIR)/fault/clamp.sv,$(TOP_RTL)) $(KIT_CELLS) $(KIT_MACROS) $(NETSIM_BENCH))
	$(call run_simulation_fault,$(NETSIM_DIR)/clamp_fault.f,netsim_tb,$(NETSIM_DIR)/clamp_fault.log,+test=clamp,clamp output u_clamp.* is x)

# ------------------------------------------------------------------------------
# Memory test on the netlists
# ------------------------------------------------------------------------------

bistsim:
	$(call need_netlist,$(TOP_NETLIST))
	$(call need_netlist,$(SLICE_NETLIST))
	$(call clamp_nets,$(NETSIM_DIR)/include/clamp_nets.svh)
	$(call file_list,$(NETSIM_DIR)/gates.f,$(SLICE_NETLIST) $(TOP_NETLIST) $(KIT_CELLS) $(KIT_MACROS) $(NETSIM_BENCH))
	$(call run_simulation,$(NETSIM_DIR)/gates.f,netsim_tb,$(NETSIM_DIR)/bist_netlist.log,+test=bist -DNETLIST +incdir+$(NETSIM_DIR)/include $(check_clock),NETSIM PASS)

bistsim-selftest:
	$(call need_netlist,$(TOP_NETLIST))
	$(call need_netlist,$(SLICE_NETLIST))
	$(call clamp_nets,$(NETSIM_DIR)/include/clamp_nets.svh)
	@mkdir -p $(NETSIM_DIR)/fault
	patch -s -o - $(KIT_SRAM) $(SRAM_FAULT) > $(NETSIM_DIR)/fault/sram_core.v
	$(call file_list,$(NETSIM_DIR)/bist_fault.f,$(SLICE_NETLIST) $(TOP_NETLIST) $(KIT_CELLS) $(subst $(KIT_SRAM),$(NETSIM_DIR)/fault/sram_core.v,$(KIT_MACROS)) $(NETSIM_BENCH))
	$(call run_simulation_fault,$(NETSIM_DIR)/bist_fault.f,netsim_tb,$(NETSIM_DIR)/bist_fault.log,+test=bist -DNETLIST +incdir+$(NETSIM_DIR)/include,memory test fails in slices 1111)

# ------------------------------------------------------------------------------
# Slice read acceptance and the RTL checks at every clk_core period
# ------------------------------------------------------------------------------

SLICE_BENCH_DIR := $(CHECK_DIR)/slice_bench
CHECK_PERIODS   := 8.333 7.9 7.5

slice-reads:
	$(call file_list,$(SLICE_BENCH_DIR)/rtl.f,$(SLICE_RTL) $(KIT_MACROS) tb/slice_tb.sv)
	$(call run_simulation,$(SLICE_BENCH_DIR)/rtl.f,slice_tb,$(SLICE_BENCH_DIR)/reads.log,+test=reads $(check_clock),BENCH PASS)

# Buffer SRAMs clocked on the falling edge return the next request's data
# when one lane is read in consecutive cycles
SLICE_READS_FAULT := tests/faults/slice_sram_clock.patch

slice-reads-selftest:
	@mkdir -p $(SLICE_BENCH_DIR)/fault
	patch -s -o - rtl/common/sram_512x64.sv $(SLICE_READS_FAULT) > $(SLICE_BENCH_DIR)/fault/sram_512x64.sv
	$(call file_list,$(SLICE_BENCH_DIR)/fault.f,$(subst rtl/common/sram_512x64.sv,$(SLICE_BENCH_DIR)/fault/sram_512x64.sv,$(SLICE_RTL)) $(KIT_MACROS) tb/slice_tb.sv)
	$(call run_simulation_fault,$(SLICE_BENCH_DIR)/fault.f,slice_tb,$(SLICE_BENCH_DIR)/fault.log,+test=reads,read in consecutive cycles)

# A test write enable stuck high turns every March read into a write-through,
# which hides the stuck array bit of the slice bench
SLICE_BIST_FAULT := tests/faults/slice_bist_write_stuck.patch

slice-bist-selftest:
	@mkdir -p $(SLICE_BENCH_DIR)/bist_fault
	patch -s -o - rtl/common/sram_512x64.sv $(SLICE_BIST_FAULT) > $(SLICE_BENCH_DIR)/bist_fault/sram_512x64.sv
	$(call file_list,$(SLICE_BENCH_DIR)/bist_fault.f,$(subst rtl/common/sram_512x64.sv,$(SLICE_BENCH_DIR)/bist_fault/sram_512x64.sv,$(SLICE_RTL)) $(KIT_MACROS) tb/slice_tb.sv)
	$(call run_simulation_fault,$(SLICE_BENCH_DIR)/bist_fault.f,slice_tb,$(SLICE_BENCH_DIR)/bist_fault.log,+test=reads,of SRAM 0 stuck at 1: bist_done 1 after 5124 edges)

check-periods:
	status=0; \
	for period in $(CHECK_PERIODS); do \
	  $(MAKE) --no-print-directory xcheck-rtl clampcheck-rtl slice-reads CHECK_PERIOD=$$period \
	    CHECK_DIR=$(CHECK_DIR)/period_$$period || status=1; \
	done; \
	test $$status -eq 0

# ------------------------------------------------------------------------------
# Static drop of both levels added
# ------------------------------------------------------------------------------

SIGNOFF_DIR ?= build/signoff
IRSUM_CASES := tests/cases/irsum

IRSUM_TOP ?= $(SIGNOFF_DIR)/tru_top/report.json

irsum:
	python3 scripts/irsum.py --slice $(SIGNOFF_DIR)/tru_slice/report.json --top $(IRSUM_TOP)

irsum-selftest:
	@mkdir -p $(CHECK_DIR)/irsum
	python3 scripts/irsum.py --slice $(IRSUM_CASES)/slice.json --top $(IRSUM_CASES)/top_good.json
	python3 scripts/irsum.py --slice $(IRSUM_CASES)/slice.json --top $(IRSUM_CASES)/top_over.json \
	  > $(CHECK_DIR)/irsum/over.log; test $$? -eq 1 && grep "over 1.6" $(CHECK_DIR)/irsum/over.log
	python3 scripts/irsum.py --slice $(IRSUM_CASES)/slice.json --top $(IRSUM_CASES)/top_missing.json \
	  > $(CHECK_DIR)/irsum/missing.log; test $$? -eq 1 && grep "no drop figure" $(CHECK_DIR)/irsum/missing.log
	python3 scripts/irsum.py --slice $(IRSUM_CASES)/absent.json --top $(IRSUM_CASES)/top_good.json \
	  > $(CHECK_DIR)/irsum/absent.log; test $$? -eq 1 && grep "No such file" $(CHECK_DIR)/irsum/absent.log

# ------------------------------------------------------------------------------
# Flat timing across the hierarchy
# ------------------------------------------------------------------------------

STA            ?= sta
PLATFORM_DIR   ?= /opt/orfs/flow/platforms/ihp-sg13g2
FLAT_DIR       := $(CHECK_DIR)/flat_timing
FLAT_TOP_OUT   ?= $(SIGNOFF_DIR)/tru_top
FLAT_SLICE_OUT ?= $(SIGNOFF_DIR)/tru_slice
FLAT_SLICE_LIB ?= build/tru_slice/final/tru_slice
FLAT_CASES     := tests/cases/flat_timing

# $(1): mode, $(2): view (flat or abstract), $(3): corner, $(4): SDC, $(5):
# netlists and parasitics as variable settings
define flat_run
	@echo "flat timing $(1) $(2) $(3)"
	@FLAT_MODE=$(1) FLAT_VIEW=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(4) FLAT_RESULT=$(FLAT_DIR)/results.txt \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(5) \
	  $(CHECK_PIN) $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -5 $(FLAT_DIR)/$(1)_$(2)_$(3).log; echo "FAILED: $(FLAT_DIR)/$(1)_$(2)_$(3).log"; exit 1; }
endef

FLAT_SIGNED_OFF = FLAT_TOP_NETLIST=$(FLAT_TOP_OUT)/layout/final.v \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_OUT)/layout/final.v \
  FLAT_TOP_SPEF_SLOW=$(FLAT_TOP_OUT)/parasitics/slow_1p08V_125C.spef \
  FLAT_TOP_SPEF_FAST=$(FLAT_TOP_OUT)/parasitics/fast_1p32V_m40C.spef \
  FLAT_SLICE_SPEF_SLOW=$(FLAT_SLICE_OUT)/parasitics/slow_1p08V_125C.spef \
  FLAT_SLICE_SPEF_FAST=$(FLAT_SLICE_OUT)/parasitics/fast_1p32V_m40C.spef \
  FLAT_SLICE_LIB_SLOW=$(FLAT_SLICE_LIB)_slow.lib \
  FLAT_SLICE_LIB_FAST=$(FLAT_SLICE_LIB)_fast.lib

# $(1): rows wanted. A flat row with negative setup or hold slack fails;
# the abstract rows are there for comparison.
define flat_table
	@awk 'BEGIN { printf "%-10s %-8s %-5s %9s %10s %9s %10s\n", "Mode", "View", "Corner", "Setup", "Setup TNS", "Hold", "Hold TNS" } \
	  { print; rows++; if ($$2 == "flat" && ($$4 < 0 || $$6 < 0)) misses++ } \
	  END { if (rows != $(1)) { print "FLAT TIMING FAIL: " rows " rows, $(1) wanted"; exit 1 } \
	        if (misses) { print "FLAT TIMING FAIL: " misses " flat mode and corner pairs with negative slack"; exit 1 } \
	        print "FLAT TIMING PASS" }' $(FLAT_DIR)/results.txt
endef

flat-timing:
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	$(call flat_run,func_on,flat,slow,constraints/tru_top.func_on.sdc,$(FLAT_SIGNED_OFF))
	$(call flat_run,func_on,flat,fast,constraints/tru_top.func_on.sdc,$(FLAT_SIGNED_OFF))
	$(call flat_run,func_off,flat,slow,constraints/tru_top.func_off.sdc,$(FLAT_SIGNED_OFF))
	$(call flat_run,func_off,flat,fast,constraints/tru_top.func_off.sdc,$(FLAT_SIGNED_OFF))
	$(call flat_run,scan_shift,flat,slow,constraints/tru_top.scan_shift.sdc,$(FLAT_SIGNED_OFF))
	$(call flat_run,scan_shift,flat,fast,constraints/tru_top.scan_shift.sdc,$(FLAT_SIGNED_OFF))
	$(call flat_run,func_on,abstract,slow,constraints/tru_top.func_on.sdc,$(FLAT_SIGNED_OFF))
	$(call flat_run,func_on,abstract,fast,constraints/tru_top.func_on.sdc,$(FLAT_SIGNED_OFF))
	$(call flat_run,func_off,abstract,slow,constraints/tru_top.func_off.sdc,$(FLAT_SIGNED_OFF))
	$(call flat_run,func_off,abstract,fast,constraints/tru_top.func_off.sdc,$(FLAT_SIGNED_OFF))
	$(call flat_run,scan_shift,abstract,slow,constraints/tru_top.scan_shift.sdc,$(FLAT_SIGNED_OFF))
	$(call flat_run,scan_shift,abstract,fast,constraints/tru_top.scan_shift.sdc,$(FLAT_SIGNED_OFF))
	$(call flat_table,12)

# $(1) to $(5) as for flat_run, $(6): the words that the failure must print
define flat_run_fault
	@echo "flat timing with fault $(1) $(2) $(3)"
	@FLAT_MODE=$(1) FLAT_VIEW=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(4) FLAT_RESULT=$(FLAT_DIR)/results.txt \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(5) \
	  $(CHECK_PIN) $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/fault.log 2>&1; status=$$?; grep "$(6)" $(FLAT_DIR)/fault.log | head -3; \
	  if [ $$status -ne 0 ] && grep -q "$(6)" $(FLAT_DIR)/fault.log; then echo "selftest: the fault was found"; \
	  else echo "SELFTEST FAILED: $(FLAT_DIR)/fault.log (exit $$status)"; exit 1; fi
endef

# Three bad inputs: a missing netlist, slices without parasitics, and clocks
# of 0.5 ns
flat-timing-selftest:
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	$(call flat_run_fault,func_on,flat,slow,constraints/tru_top.func_on.sdc,$(FLAT_SIGNED_OFF) \
	  FLAT_TOP_NETLIST=$(FLAT_CASES)/absent.v,is missing)
	$(call flat_run_fault,func_on,flat,slow,constraints/tru_top.func_on.sdc,$(FLAT_SIGNED_OFF) \
	  FLAT_SLICE_SPEF_SLOW=$(FLAT_CASES)/empty.spef,parasitics are missing)
	@rm -f $(FLAT_DIR)/results.txt
	$(call flat_run,tight,flat,slow,$(FLAT_CASES)/tight.sdc,$(FLAT_SIGNED_OFF))
	$(call flat_table,1) > $(CHECK_DIR)/flat_tight.log; test $$? -ne 0 && cat $(CHECK_DIR)/flat_tight.log \
	  && grep "negative slack" $(CHECK_DIR)/flat_tight.log

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

SCAN_DIR           := $(CHECK_DIR)/scansim
SCAN_SLICE_NETLIST ?= build/tru_slice/final/tru_slice.v
SCAN_TOP_NETLIST   ?= build/tru_top/final/tru_top.v
SCAN_SLICE_REPORT  ?= build/tru_slice/reports/scan_chains.rpt
SCAN_TOP_REPORT    ?= build/tru_top/reports/scan_chains.rpt

scansim: scansim-slice scansim-top

scansim-slice:
	$(call need_layout,$(SCAN_SLICE_NETLIST))
	$(call need_layout,$(SCAN_SLICE_REPORT))
	@mkdir -p $(SCAN_DIR)/slice
	python3 scripts/scansim.py lengths --slice-report $(SCAN_SLICE_REPORT) --output $(SCAN_DIR)/slice/scan_chains.svh
	$(call file_list,$(SCAN_DIR)/slice.f,$(SCAN_SLICE_NETLIST) $(KIT_CELLS) $(KIT_MACROS) scripts/scansim_tb.sv)
	$(call run_simulation,$(SCAN_DIR)/slice.f,scansim_tb,$(SCAN_DIR)/slice.log,+incdir+$(SCAN_DIR)/slice,SCANSIM PASS)

scansim-top:
	$(call need_layout,$(SCAN_SLICE_NETLIST))
	$(call need_layout,$(SCAN_SLICE_REPORT))
	$(call need_layout,$(SCAN_TOP_NETLIST))
	$(call need_layout,$(SCAN_TOP_REPORT))
	@mkdir -p $(SCAN_DIR)/top
	python3 scripts/scansim.py lengths --slice-report $(SCAN_SLICE_REPORT) --top-report $(SCAN_TOP_REPORT) \
	  --output $(SCAN_DIR)/top/scan_chains.svh
	$(call file_list,$(SCAN_DIR)/top.f,$(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) $(KIT_CELLS) $(KIT_MACROS) scripts/scansim_tb.sv)
	$(call run_simulation,$(SCAN_DIR)/top.f,scansim_tb,$(SCAN_DIR)/top.log,+incdir+$(SCAN_DIR)/top,SCANSIM PASS)

# Two neighbours of slice chain 2 swap their scan inputs, which cuts one flop
# out of the chain.
scansim-selftest:
	$(call need_layout,$(SCAN_SLICE_NETLIST))
	$(call need_layout,$(SCAN_SLICE_REPORT))
	@mkdir -p $(SCAN_DIR)/fault
	python3 scripts/scansim.py lengths --slice-report $(SCAN_SLICE_REPORT) --output $(SCAN_DIR)/fault/scan_chains.svh
	python3 scripts/scansim.py swap --netlist $(SCAN_SLICE_NETLIST) --report $(SCAN_SLICE_REPORT) \
	  --chain 2 --position 10 --output $(SCAN_DIR)/fault/tru_slice.v
	$(call file_list,$(SCAN_DIR)/fault.f,$(SCAN_DIR)/fault/tru_slice.v $(KIT_CELLS) $(KIT_MACROS) scripts/scansim_tb.sv)
	$(call run_simulation_fault,$(SCAN_DIR)/fault.f,scansim_tb,$(SCAN_DIR)/fault.log,+incdir+$(SCAN_DIR)/fault,SCANSIM FAIL chain 2)

# ------------------------------------------------------------------------------
# Slice outline
# ------------------------------------------------------------------------------

SLICE_DEF ?= build/tru_slice/final/tru_slice.def

slice-shape:
	$(call need_layout,$(SLICE_DEF))
	python3 scripts/slice_shape.py $(SLICE_DEF)

slice-shape-selftest:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/slice_shape.py tests/cases/slice_shape/square.def > $(CHECK_DIR)/slice_shape.log; \
	  test $$? -eq 1 && grep "SHAPE FAIL" $(CHECK_DIR)/slice_shape.log

# ------------------------------------------------------------------------------
# Scan chains traced in the final layouts
# ------------------------------------------------------------------------------

CHAIN_DIR    := $(CHECK_DIR)/chain_trace
CHAIN_LIMIT  ?= 1000
SPARE_PREFIX ?= spare_

chain-trace:
	$(MAKE) --no-print-directory LEVEL=tru_slice chain-trace-level
	$(MAKE) --no-print-directory LEVEL=tru_top chain-trace-level

# Four bad inputs on the slice: two flops swapped in the stitched list, a
# spare prefix that names flops on the chains, a chain limit of 500, and a
# copy of the database with one flop taken off its chain. On copies of the
# top with a trial spare flop in service: the flop stitched, with and
# without its report, left off the chains, and a chain cut short or forked
# after it.
chain-trace-selftest:
	$(MAKE) --no-print-directory LEVEL=tru_slice chain-trace-fault
	$(MAKE) --no-print-directory LEVEL=tru_top chain-trace-spare-fault

ifdef LEVEL

.PHONY: chain-trace-level chain-trace-fault

CHAIN_LEVEL_DIR = $(CHAIN_DIR)/$(LEVEL)

# An ECO's layout is traced against its start's list, with the spare flops
# that it used and the flops that it leaves off the chains
CHAIN_EXPECTED    ?= $(REPORT_DIR)/scan_chains.rpt
CHAIN_SPARES_USED ?=
CHAIN_OFF_CHAIN   ?=

# $(1): run name, $(2): stitched list, $(3): chain limit, $(4): spare prefix,
# $(5): database, the final one unless given, $(6): used spare report
define chain_run
	CHAINS_EXPECTED=$(2) CHAINS_TRACED=$(CHAIN_LEVEL_DIR)/$(1).rpt CHAIN_LIMIT=$(3) \
	  CHAINS_SPARES_USED=$(6) CHAINS_OFF_CHAIN='$(CHAIN_OFF_CHAIN)' \
	  $(MAKE) --no-print-directory LEVEL=$(LEVEL) LOG_DIR=$(CHAIN_LEVEL_DIR) chain-trace-run CHAIN_RUN_NAME=$(1) SPARE_PREFIX='$(4)' \
	  CHAIN_ODB=$(or $(5),$(FINAL_ODB))
endef

.PHONY: chain-trace-run chain-trace-plant chain-trace-spare-plant chain-trace-spare-fault
chain-trace-run:
	$(call run_layout,flow/common/chain_check.tcl,$(CHAIN_RUN_NAME),$(CHAIN_ODB),$(CHAIN_LEVEL_DIR)/$(CHAIN_RUN_NAME).odb)

chain-trace-plant:
	$(call run_layout,tests/faults/chain_bypass.tcl,chain_bypass,$(FINAL_ODB),$(CHAIN_LEVEL_DIR)/fault/bypass.odb)

chain-trace-spare-plant:
	$(call run_layout,tests/faults/eco_spare_chain.tcl,spare_$(CHAIN_PLANT),$(FINAL_ODB),$(CHAIN_LEVEL_DIR)/spare/$(CHAIN_PLANT).odb)

chain-trace-level:
	$(call need_layout,$(FINAL_ODB))
	$(call need_layout,$(CHAIN_EXPECTED))
	$(if $(CHAIN_SPARES_USED),$(call need_layout,$(CHAIN_SPARES_USED)))
	@mkdir -p $(CHAIN_LEVEL_DIR)
	@$(call chain_run,chains,$(CHAIN_EXPECTED),$(CHAIN_LIMIT),$(SPARE_PREFIX),,$(CHAIN_SPARES_USED)) > $(CHAIN_LEVEL_DIR)/chains.out 2>&1; \
	  status=$$?; grep -h "^chain \|^CHAIN TRACE" $(CHAIN_LEVEL_DIR)/chains.log; exit $$status

# $(1): run name, $(2) to $(4) as for chain_run, $(5): the fault it must
# report, $(6): database and $(7): used spare report as for chain_run
define chain_fault
	@$(call chain_run,$(1),$(2),$(3),$(4),$(6),$(7)) > $(CHAIN_LEVEL_DIR)/$(1).out 2>&1; status=$$?; \
	  grep -h "^CHAIN TRACE F" $(CHAIN_LEVEL_DIR)/$(1).log | head -3; \
	  if [ $$status -ne 0 ] && grep -q "^CHAIN TRACE FAULT: $(5)" $(CHAIN_LEVEL_DIR)/$(1).log; then \
	    echo "selftest: $(1) stopped the chain trace"; \
	  else echo "SELFTEST FAILED: $(CHAIN_LEVEL_DIR)/$(1).log (exit $$status)"; exit 1; fi
endef

chain-trace-fault:
	$(call need_layout,$(FINAL_ODB))
	$(call need_layout,$(REPORT_DIR)/scan_chains.rpt)
	@rm -rf $(CHAIN_LEVEL_DIR)/fault && mkdir -p $(CHAIN_LEVEL_DIR)/fault
	awk '/^#/ { print; next } $$2 == 0 && !done { first = $$0; next } \
	  first != "" && !done { print $$1, 0, $$3; split(first, word); print word[1], 1, word[3]; done = 1; next } { print }' \
	  $(REPORT_DIR)/scan_chains.rpt > $(CHAIN_LEVEL_DIR)/fault/swapped.rpt
	$(call chain_fault,swapped,$(CHAIN_LEVEL_DIR)/fault/swapped.rpt,$(CHAIN_LIMIT),$(SPARE_PREFIX),scan chains differ)
	$(call chain_fault,spare,$(REPORT_DIR)/scan_chains.rpt,$(CHAIN_LIMIT),$(CHAIN_FAULT_SPARES),spare flop)
	$(call chain_fault,long,$(REPORT_DIR)/scan_chains.rpt,500,$(SPARE_PREFIX),chain [0-9]* holds [0-9]* flops$(comma) over 500)
	CHAINS_EXPECTED=$(REPORT_DIR)/scan_chains.rpt $(MAKE) --no-print-directory LEVEL=$(LEVEL) \
	  LOG_DIR=$(CHAIN_LEVEL_DIR) chain-trace-plant
	$(call chain_fault,bypass,$(REPORT_DIR)/scan_chains.rpt,$(CHAIN_LIMIT),$(SPARE_PREFIX),1 clocked flops are on no chain,$(CHAIN_LEVEL_DIR)/fault/bypass.odb)

# Flops on the slice's chains, named as if they were spares
CHAIN_FAULT_SPARES ?= u_buffer.lane_data

# $(1): plant of tests/faults/eco_spare_chain.tcl
define spare_plant
	CHAIN_PLANT=$(1) CHAIN_PLANT_USED=$(CHAIN_LEVEL_DIR)/spare/$(1)_used.rpt CHAIN_LIMIT=$(CHAIN_LIMIT) \
	  $(MAKE) --no-print-directory \
	  LEVEL=$(LEVEL) LOG_DIR=$(CHAIN_LEVEL_DIR)/spare chain-trace-spare-plant
	@grep -h "^spare \|^planted:" $(CHAIN_LEVEL_DIR)/spare/spare_$(1).log
endef

chain-trace-spare-fault:
	$(call need_layout,$(FINAL_ODB))
	$(call need_layout,$(REPORT_DIR)/scan_chains.rpt)
	@rm -rf $(CHAIN_LEVEL_DIR)/spare && mkdir -p $(CHAIN_LEVEL_DIR)/spare
	$(call spare_plant,none)
	$(call spare_plant,unstitched)
	$(call spare_plant,short)
	$(call spare_plant,fork)
	@$(call chain_run,spare_stitched,$(REPORT_DIR)/scan_chains.rpt,$(CHAIN_LIMIT),$(SPARE_PREFIX),$(CHAIN_LEVEL_DIR)/spare/none.odb,$(CHAIN_LEVEL_DIR)/spare/none_used.rpt) \
	  > $(CHAIN_LEVEL_DIR)/spare_stitched.out 2>&1; status=$$?; log=$(CHAIN_LEVEL_DIR)/spare_stitched.log; \
	  grep -h "^CHAIN TRACE" $$log; \
	  if [ $$status -eq 0 ] && grep -q "^CHAIN TRACE PASS: .* 1 used spares" $$log; then \
	    echo "selftest: the stitched spare flop passed the chain trace"; \
	  else echo "SELFTEST FAILED: $$log (exit $$status)"; exit 1; fi
	$(call chain_fault,spare_unlisted,$(REPORT_DIR)/scan_chains.rpt,$(CHAIN_LIMIT),$(SPARE_PREFIX),spare flop spare_10_sdfrbpq_1_0 is on chain [0-9]* and is not a used spare,$(CHAIN_LEVEL_DIR)/spare/none.odb)
	$(call chain_fault,spare_unstitched,$(REPORT_DIR)/scan_chains.rpt,$(CHAIN_LIMIT),$(SPARE_PREFIX),used spare flop spare_10_sdfrbpq_1_0 is on no chain,$(CHAIN_LEVEL_DIR)/spare/unstitched.odb,$(CHAIN_LEVEL_DIR)/spare/unstitched_used.rpt)
	$(call chain_fault,spare_short,$(REPORT_DIR)/scan_chains.rpt,$(CHAIN_LIMIT),$(SPARE_PREFIX),chain [0-9]* ends at position [0-9]* without reaching,$(CHAIN_LEVEL_DIR)/spare/short.odb,$(CHAIN_LEVEL_DIR)/spare/short_used.rpt)
	$(call chain_fault,spare_fork,$(REPORT_DIR)/scan_chains.rpt,$(CHAIN_LIMIT),$(SPARE_PREFIX),chain [0-9]* forks after position [0-9]*,$(CHAIN_LEVEL_DIR)/spare/fork.odb,$(CHAIN_LEVEL_DIR)/spare/fork_used.rpt)

endif

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# ECO 1's added cells at their sites in the ECO's layout of release 1.2,
# written once and kept in scripts/, since later builds hold no ECO 1 layout.
# The top's floorplan is that of release 1.1, so the sites carry over.
ECO1_CHARGES := scripts/eco1_added_cells.txt
ECO1_DEF     ?= build/tru_top_eco1/final/tru_top.def
ECO1_CELLS   ?= build/tru_top_eco1/reports/eco1_cells.rpt
ECO1_LEFS     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef build/tru_slice/final/tru_slice.lef

.PHONY: eco1-charges spare-fit spare-fit-selftest spares-used-selftest floorplan-final

eco1-charges:
	$(call need_layout,$(ECO1_DEF))
	python3 scripts/eco1_charges.py --cells $(ECO1_CELLS) --def $(ECO1_DEF) --lef $(ECO1_LEFS) \
	  --output $(ECO1_CHARGES)

# How many of those cells the top's spare groups would have held, greedily
# and at most
spare-fit: spare-fit-selftest
	$(call need_layout,build/tru_top/final/tru_top.def)
	python3 scripts/spare_fit.py --cells $(ECO1_CHARGES) --def build/tru_top/final/tru_top.def \
	  --config flow/tru_top/config.mk

# The list of spare flops in use written from a planted ECO report and held
# to it, then a report with one flop more and one with a line that names no
# spare
SPARES_USED_CASES := tests/cases/spares_used
SPARES_USED_DIR   := $(CHECK_DIR)/spares_used

spares-used-selftest:
	@mkdir -p $(SPARES_USED_DIR)
	python3 scripts/spares_used.py $(SPARES_USED_CASES)/used.rpt --toml $(SPARES_USED_DIR)/used.toml --write
	python3 scripts/spares_used.py $(SPARES_USED_CASES)/used.rpt --toml $(SPARES_USED_DIR)/used.toml
	python3 scripts/spares_used.py $(SPARES_USED_CASES)/more.rpt --toml $(SPARES_USED_DIR)/used.toml \
	  > $(SPARES_USED_DIR)/more.log; test $$? -eq 1 && grep "differs" $(SPARES_USED_DIR)/more.log
	python3 scripts/spares_used.py $(SPARES_USED_CASES)/unparsed.rpt --toml $(SPARES_USED_DIR)/used.toml \
	  > $(SPARES_USED_DIR)/unparsed.log; test $$? -eq 1 && grep "names no spare cell" $(SPARES_USED_DIR)/unparsed.log

# Three XOR2 cells and three groups, of which greedy places two and the
# exact allocation all three
spare-fit-selftest:
	python3 scripts/spare_fit.py --cells tests/cases/spare_fit_greedy/cells.txt \
	  --def tests/cases/spare_fit_greedy/tru_slice.def --config flow/tru_slice/config.mk --expect 2,3

# The floorplan rules, spare groups included, on both final layouts. With
# ECO=NAME the top is that ECO's layout, whose spares in use must be those
# that its report names, and are counted apart from the unused ones.
FLOORPLAN_TOP_DIR = $(if $(ECO),$(ECO_LEVEL_DIR),build/tru_top)

floorplan-final:
	$(if $(ECO),$(call need_eco_of_top))
	$(call need_layout,build/tru_slice/final/tru_slice.def)
	$(call need_layout,$(FLOORPLAN_TOP_DIR)/final/tru_top.def)
	python3 scripts/check_floorplan.py --config flow/tru_slice/config.mk \
	  --registers build/tru_slice/reports/synth_registers.rpt \
	  --chains build/tru_slice/reports/scan_chains.rpt --after-tree build/tru_slice/final/tru_slice.def
	python3 scripts/check_floorplan.py --config flow/tru_top/config.mk \
	  --registers $(FLOORPLAN_TOP_DIR)/reports/synth_registers.rpt \
	  --chains $(FLOORPLAN_TOP_DIR)/reports/scan_chains.rpt --after-tree \
	  $(if $(ECO),--used-spares $(ECO_SPARES_ALL)) $(FLOORPLAN_TOP_DIR)/final/tru_top.def

# ------------------------------------------------------------------------------
# An ECO's layout
# ------------------------------------------------------------------------------

define need_eco_of_top
	@test "$(ECO_LEVEL)" = tru_top || { echo "FAILED: the ECO checks cover ECOs of tru_top, and $(ECO) is of $(ECO_LEVEL)"; exit 1; }
endef

# The checks of the release on the final netlist and sign-off run of an ECO
# of the top (ECO=NAME), with its patched RTL and benches, then the floorplan
# rules with its spares, its list of spare flops in use and its chain trace
ECO_CHECK_SETTINGS = CHECK_DIR=$(BUILD)/checks_$(ECO) \
  TOP_RTL="$(if $(ECO_PATCHES),$(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(TOP_RTL)),$(TOP_RTL))" \
  XCHECK_BENCH=$(if $(ECO_PATCHES),$(ECO_DIR)/)tb/xcheck_tb.sv \
  NETSIM_BENCH="$(addprefix $(if $(ECO_PATCHES),$(ECO_DIR)/),tb/tru_model.sv tb/netsim_tb.sv)" \
  TOP_NETLIST=$(ECO_LEVEL_DIR)/final/tru_top.v \
  SLICE_NETLIST=build/tru_slice/final/tru_slice.v \
  SCAN_TOP_NETLIST=$(ECO_LEVEL_DIR)/final/tru_top.v \
  SCAN_TOP_REPORT=$(ECO_LEVEL_DIR)/reports/scan_chains.rpt \
  IRSUM_TOP=$(SIGNOFF_DIR)/tru_top_$(ECO)/report.json \
  FLAT_TOP_OUT=$(SIGNOFF_DIR)/tru_top_$(ECO)

eco-checks:
	$(if $(ECO),,@echo "FAILED: eco-checks needs ECO=NAME"; exit 1)
	$(call need_eco_of_top)
	@status=0; \
	$(if $(ECO_PATCHES),$(MAKE) --no-print-directory eco-sources || status=1;) \
	$(MAKE) --no-print-directory -k xcheck clampcheck bistsim scansim-top irsum flat-timing \
	  $(ECO_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory floorplan-final || status=1; \
	$(MAKE) --no-print-directory eco-spares-check || status=1; \
	$(MAKE) --no-print-directory eco-chains || status=1; \
	test $$status -eq 0 || { echo "FAILED: an own check of the $(ECO) layout failed"; exit 1; }
