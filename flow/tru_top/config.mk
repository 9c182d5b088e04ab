# ==============================================================================
# config.mk: always-on top layout settings
# ==============================================================================

export DESIGN_NAME  = tru_top
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The slice comes in as its final layout's abstract and timing views, one
# session a corner, whose clock latency the top's tree is balanced against.
export SRAM                 = RM_IHPSG13_1P_256x64_c2_bm_bist
export SLICE                = tru_slice
export SLICE_VIEWS         ?= build/tru_slice/final
export SLICE_LEF           ?= $(SLICE_VIEWS)/$(SLICE).lef
export HARDENED_BLOCKS       = $(SLICE)

# The slice's views are inputs of every stage, so that a new slice reruns them
LEVEL_VIEWS ?= $(foreach view,$(SLICE).lef $(SLICE)_slow.lib $(SLICE)_typ.lib $(SLICE)_fast.lib,build/tru_slice/final/$(view))
export TECH_LEF             = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF               = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM).lef $(SLICE_LEF)
export LIB_FILES            = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(SLICE_VIEWS)/$(SLICE)_slow.lib
export FAST_LIB_FILES       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(SLICE_VIEWS)/$(SLICE)_fast.lib
export TYP_LIB_FILES        = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(SLICE_VIEWS)/$(SLICE)_typ.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SDC_FILE             ?= constraints/tru_top.func_on.sdc
export CLOCK_PORTS           = clk_core clk_lnk clk_ring
export SYNTH_BLACKBOXES      = $(SLICE)
export SYNTH_KEEP_CELLS      = sg13g2_*lgcp*
export SYNTH_KEEP_INSTANCES  = u_clamp*
export DONT_USE_CELLS        = sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1
export TIEHI_CELL_AND_PORT   = sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT   = sg13g2_tielo L_LO
export TIE_FANOUT            = 8
export TIE_WIRE_LENGTH       = 40

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Slices in a 2x2 array around the spine; the core fills the die
export MARGIN          = 39.84
export CHANNEL         = 39.84
export SPINE_ROWS      = 110
export EDGE_ROWS       = 4
export CORE_MARGIN_X   = 0
export CORE_MARGIN_Y   = 0
export IO_PLACER_H     = Metal3
export IO_PLACER_V     = Metal2

# Rules held by the floorplan check
export CORE_UTILIZATION      = 41
export UTILIZATION_TOLERANCE = 5
export KEEPOUT_SIZE          = 0
export KEEPOUT_LAYERS        =
export MACRO_ORIENTATIONS    = u_slice0=R0 u_slice1=MY u_slice2=MX u_slice3=R180 $(SRAM)=MX,R0
export PINS_NORTH            = prb0_* prb1_* clk_core
export PINS_SOUTH            = prb2_* prb3_*
export PINS_EAST             = lrx_* ltx_* clk_lnk up_*
export PINS_WEST             = ring_* clk_ring rst_* pwr_* scan_* test_mode

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_ENABLE_PORT = scan_en
export SCAN_PORT_BASE   = 20

# No chain may end on a synchroniser's first stage (meta_q) or on data that is
# read across a clock boundary (store_q, frame), or the scan output would
# carry a crossing. The one pattern matches all three.
export SCAN_NOT_LAST    = *.[fms][rte][aot]*
export SCAN_CHAINS      = clk_core=7 clk_lnk=1 clk_ring=1
export SCAN_CHAIN_MAX   = 1000

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export POWER_NET        = VDD_AON
export SLICE_POWER_NET  = VDD_CAP
export GROUND_NET       = VSS

# TopMetal2 comb over each slice and the spine's straps, sized for 1.0 % of
# drop in doc/floorplan.rst
export TRUNK_WIDTH       = 100
export FINGER_WIDTH      = 20
export FINGER_PITCH      = 80
export SPINE_STRAP_WIDTH = 20
export EDGE_BUS_WIDTH    = 7.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER                  = Metal2
export MAX_ROUTING_LAYER                  = TopMetal1
export PLACE_DENSITY                      = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export MAX_WIRE_LENGTH                    = 400
export SLOW_WIRE_CAP_SCALE                = 1.12
export FAST_WIRE_CAP_SCALE                = 0.88
# Repeaters of 400 um on sg13g2_buf_1 take 0.5 to 0.6 ns each at the slow
# corner, and repair resized none of them on paths that the flow's estimate
# passed; sign-off then read 0.4 ns less on the register file's read paths
export REPAIR_DONT_USE                    = sg13g2_buf_1
export SETUP_SLACK_MARGIN                 = 0.1
export HOLD_SLACK_MARGIN                  = 0.1
export SCAN_HOLD_MARGIN                   = 0.05

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Groups for metal-only ECOs, put in after the scan stitch, each within
# SPARE_DISTANCE um of every register near it (doc/floorplan.rst, section 5).
# The diode comes early in the list so that it lands in the lower row, whose
# three ties have pins to spare.
export SPARE_PREFIX = spare_
export SPARE_TCL    = flow/tru_top/spares.tcl
export SPARE_GROUP  = sg13g2_sdfrbpq_1=1 sg13g2_mux2_1=1 sg13g2_antennanp=1 sg13g2_xor2_1=1 sg13g2_a21oi_1=2 \
                      sg13g2_o21ai_1=1 sg13g2_nand2_1=4 sg13g2_nor2_1=4 sg13g2_inv_1=6 sg13g2_buf_2=2 sg13g2_tiehi=1
export SPARE_LINE_GROUPS      = 24
export SPARE_LINE_OFFSET_ROWS = 3
export SPARE_GROUPS           = 48
export SPARE_TIES             = 6
export SPARE_DISTANCE         = 150
export SPARE_SUPPLY           = VDD_AON
export SPARE_GROUP_BOX        = 40 8

# No group within SPARE_TAP_CLEARANCE of a clock tap, trunk or delay buffer,
# which the tree stage places at planned sites and holds there. The groups
# keep SPARE_TAP_MARGIN from each trunk column's centre line, the clearance
# plus the 6 um that the taps and their delay buffers stand off it. A wider
# margin left 203 um between the groups beside a column, where a register
# in the middle of the spine lay 150.6 um from the nearest group.
export SPARE_TAP_CLEARANCE    = 30
export SPARE_TAP_MARGIN       = 36
export SPARE_TAP_CELLS        = clk_tap_* clk_trunk_*

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The core clock's trunk and taps are planned from the floorplan, and the
# tree builder builds only below the taps. The slices' own clock latency at
# the slow corner, with the late derate, sets the registers' mean arrival
# behind the slice clock pins (doc/floorplan.rst, section 3.4).
export CLOCK_TRUNK_TCL     = flow/tru_top/clock_trunk.tcl
export TRUNK_COLUMNS       = 8
export TRUNK_CELL          = sg13g2_buf_16
export TAP_CELL            = sg13g2_buf_8
export TRUNK_DELAY_STEP    = 0.09
export SLICE_CLOCK_LATENCY = 1.24
export CTS_MAX_SKEW        = 0.15

# ------------------------------------------------------------------------------
# Routing and final
# ------------------------------------------------------------------------------

export ANTENNA_CELL    = sg13g2_antennanp
export ANTENNA_MARGIN  = 10
export LOOP_NET_LAYERS = Metal2-$(MAX_ROUTING_LAYER)
export FILL_CELLS      = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export SLICE_GDS      ?= $(SLICE_VIEWS)/$(SLICE).gds
export GDS_FILES       = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM).gds $(SLICE_GDS)
export GDS_ALLOW_EMPTY = RM_IHPSG13_1P_BITKIT_.*
