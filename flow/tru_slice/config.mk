# ==============================================================================
# config.mk: capture slice layout settings
# ==============================================================================

export DESIGN_NAME  = tru_slice
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

export SRAM                 = RM_IHPSG13_1P_512x64_c2_bm_bist
export TECH_LEF             = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF               = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM).lef
export LIB_FILES            = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES        = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SDC_FILE             ?= constraints/tru_slice.func.sdc
export CLOCK_PORTS           = clk_core
export SYNTH_BLACKBOXES      =
export SYNTH_KEEP_CELLS      = sg13g2_*lgcp*
export SYNTH_KEEP_INSTANCES  =
export DONT_USE_CELLS        = sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1
export TIEHI_CELL_AND_PORT   = sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT   = sg13g2_tielo L_LO
export TIE_FANOUT            = 8
export TIE_WIRE_LENGTH       = 100

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core in sites of 0.48 um and rows of 3.78 um, margins on the track grid
export CORE_SITES     = 3610
export CORE_ROWS      = 306
export CORE_MARGIN_X  = 4.80
export CORE_MARGIN_Y  = 3.78
export KEEPOUT_SIZE   = 200
export SRAM_CHANNEL   = 151
export CHANNEL_MOUTH  = 60
export IO_PLACER_H    = Metal3
export IO_PLACER_V    = Metal2

# Rules held by the floorplan check
export CORE_UTILIZATION      = 52
export UTILIZATION_TOLERANCE = 3
export KEEPOUT_LAYERS        = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
export MACRO_ORIENTATIONS    = $(SRAM)=MX,R0,MX,R0
export MACRO_FLUSH_WEST      = $(SRAM)
export PINS_NORTH            = prb_*
export PINS_SOUTH            = *

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS      = clk_core=5
export SCAN_CHAIN_MAX   = 1000

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export POWER_NET        = VDD_CAP
export GROUND_NET       = VSS

# The top's TopMetal2 comb over each slice, as placed: a trunk of each net
# along its west (VDD_CAP) and east (VSS) side, and fingers of 20 um, a pair
# every 80 um from 15 um above its south edge, that stop 10 um short of the
# other net's trunk
export COMB_PITCH       = 80
export COMB_FINGER      = 20
export COMB_START       = 15
export COMB_TRUNK       = 80
export COMB_GAP         = 10

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER                  = Metal2
export MAX_ROUTING_LAYER                  = Metal5
export PLACE_DENSITY                      = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export MAX_WIRE_LENGTH                    = 400
export SLOW_WIRE_CAP_SCALE                = 1.12
export FAST_WIRE_CAP_SCALE                = 0.88
export SETUP_SLACK_MARGIN                 = 0.0
export HOLD_SLACK_MARGIN                  = 0.15
export CTS_MAX_SKEW                       = 0.15
export MACRO_CLOCK_LEVELS                 = 3

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Groups for metal-only ECOs, put in after the scan stitch, each within
# SPARE_DISTANCE um of every register near it (doc/floorplan.rst, section 5).
# The diode comes early in the list so that it lands in the lower row, whose
# three ties have pins to spare.
export SPARE_PREFIX = spare_
export SPARE_TCL    = flow/tru_slice/spares.tcl
export SPARE_GROUP  = sg13g2_sdfrbpq_1=1 sg13g2_mux2_1=1 sg13g2_antennanp=1 sg13g2_xor2_1=1 sg13g2_a21oi_1=2 \
                      sg13g2_o21ai_1=1 sg13g2_nand2_1=4 sg13g2_nor2_1=4 sg13g2_inv_1=6 sg13g2_buf_2=2 sg13g2_tiehi=1
export SPARE_FIELD_COLUMNS  = 4
export SPARE_FIELD_LINES    = 6
export SPARE_CHANNEL_GROUPS = 3
export SPARE_ABOVE_GROUPS   = 2
export SPARE_GROUPS         = 32
export SPARE_TIES           = 6
export SPARE_DISTANCE       = 150
export SPARE_SUPPLY         = VDD_CAP
export SPARE_GROUP_BOX      = 40 8

# ------------------------------------------------------------------------------
# Routing and final
# ------------------------------------------------------------------------------

export ANTENNA_CELL   = sg13g2_antennanp
export ANTENNA_MARGIN = 30

# With the spare groups in place the router left one Metal1 loop on a data
# net, so loop nets are routed again as at the top
export LOOP_NET_LAYERS = Metal2-$(MAX_ROUTING_LAYER)
export FILL_CELLS     = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export GDS_FILES      = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM).gds
export GDS_ALLOW_EMPTY = RM_IHPSG13_1P_BITKIT_.*
