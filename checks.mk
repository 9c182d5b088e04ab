# ==============================================================================
# checks.mk: the project's own checks beside sign-off
# ==============================================================================

include tools/sim_checks.mk

.PHONY: checks checks-selftest xcheck xcheck-selftest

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

# $(1): file list to write, $(2): files
define file_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(2) > $(1)
endef

# $(1): netlist that a run needs
define need_netlist
	@test -f $(1) || { echo "FAILED: $(1) is missing; build it with make synth-top and make synth-slice"; exit 1; }
endef

checks: xcheck

checks-selftest: xcheck-selftest

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------

XCHECK_DIR   := $(CHECK_DIR)/xcheck
XCHECK_FAULT := tests/faults/xcheck_lost_reset.patch

xcheck:
	$(call file_list,$(XCHECK_DIR)/rtl.f,$(TOP_RTL) $(KIT_CELLS) $(KIT_MACROS) tb/xcheck_tb.sv)
	$(call run_simulation,$(XCHECK_DIR)/rtl.f,xcheck_tb,$(XCHECK_DIR)/rtl.log,,XCHECK PASS)
	$(call run_simulation,$(XCHECK_DIR)/rtl.f,xcheck_tb,$(XCHECK_DIR)/rtl_random.log,$(call random_start,11,tru_top),XCHECK PASS)
	$(call need_netlist,$(TOP_NETLIST))
	$(call file_list,$(XCHECK_DIR)/netlist.f,$(SLICE_MODEL) $(TOP_NETLIST) $(KIT_CELLS) $(KIT_MACROS) tb/xcheck_tb.sv)
	$(call run_simulation,$(XCHECK_DIR)/netlist.f,xcheck_tb,$(XCHECK_DIR)/netlist.log,,XCHECK PASS)
	$(call run_simulation,$(XCHECK_DIR)/netlist.f,xcheck_tb,$(XCHECK_DIR)/netlist_random.log,$(call random_start,12,tru_top),XCHECK PASS)

xcheck-selftest:
	@mkdir -p $(XCHECK_DIR)/fault
	patch -s -o - rtl/top/pwr_seq.sv $(XCHECK_FAULT) > $(XCHECK_DIR)/fault/pwr_seq.sv
	$(call file_list,$(XCHECK_DIR)/fault.f,$(subst rtl/top/pwr_seq.sv,$(XCHECK_DIR)/fault/pwr_seq.sv,$(TOP_RTL)) $(KIT_CELLS) $(KIT_MACROS) tb/xcheck_tb.sv)
	$(call run_simulation_fault,$(XCHECK_DIR)/fault.f,xcheck_tb,$(XCHECK_DIR)/fault.log,,XCHECK FAIL)
