# COMMON
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export DESIGN_NAME = sunbird_ric
export FLOW_DIR ?= build/flow
export NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/$(DESIGN_NAME).v)
export SDC_FILE ?= flow/sunbird_ric_func.sdc
# Functional clk_core period of the speed grade, which the constraints read. The layout is closed at the 160 MHz
# grade and signed off at both grades.
export CORE_PERIOD ?= 6.25
# Synthesis maps at the 140 MHz grade's period and the layout closes 6.25 ns. Synthesis times with ideal clocks,
# so at 6.25 ns it takes the memories' reads (5.4 to 5.6 ns from clock to output) and the output ports for misses
# that the memories' early clock and the tree's latency remove in the layout. Mapped at 6.25 ns the same flow met
# 6.25 ns at sign-off with 0.110 ns of setup, and drew 68.33 mW at 160 MHz and 59.86 mW at 140 MHz; mapped at
# 7.1428 ns it met with 0.120 ns, and drew 65.69 and 57.55 mW (runs closure-01 and closure-02).
export SYNTH_CORE_PERIOD ?= 7.1428

IHP_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS = $(IHP_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                    $(IHP_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
export SLOW_LIB_FILES = $(IHP_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(IHP_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                        $(IHP_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export RC_FILE = $(PLATFORM_DIR)/setRC.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export TIE_CELLS = sg13g2_tiehi sg13g2_tielo

# FLOORPLAN
export CORE_UTILIZATION = 54
# Outline at RTL freeze, sized at CORE_UTILIZATION from that netlist (run placed-04)
export DIE_SIZE = 2010.96 1005.48
export ASPECT_RATIO = 2
export CORE_MARGIN = 5
export PLACE_SITE = CoreSite
export TRACK_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42
export MACRO_SOUTH_ROW = u_frame_ram u_spectrum_ram0 u_delay_ram
export MACRO_NORTH_ROW = u_overlap_ram u_spectrum_ram1
export MACRO_BAND_FALLBACK = u_delay_ram
export MACRO_PIN_HALO = 20
export MACRO_SPACING = 5
export MACRO_EDGE_MARGIN = 10
export PIN_TABLE = flow/pins.csv
export IO_WEST_PINS = s_axis_*
export IO_EAST_PINS = m_axis_*
export IO_NORTH_PINS = clk_core pclk rst_core_n presetn apb_* scan_en test_mode scan_in* scan_out*
export IO_NORTH_SEGMENT = 430

# SCAN
export SCAN_TWINS = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                    sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export SCAN_CHAINS = clk_core:7 pclk:1
export SCAN_ENABLE = scan_en
export SCAN_ENABLE_BUFFER = sg13g2_buf_2
export SCAN_ENABLE_FANOUT = 8
export SCAN_OUT_BUFFER = sg13g2_buf_2
export SCAN_PLACE_DENSITY = 0.60

# POWER GRID
export PDN_RAIL_WIDTH = 0.44
export PDN_BAND_STRAP_WIDTH = 2.2
export PDN_BAND_STRAP_ROWS = 16
export PDN_MACRO_STRAP_WIDTH = 2.2
export PDN_MACRO_STRAP_PITCH = 15.12
export PDN_TOP_STRAP_WIDTH = 2.2
export PDN_TOP_STRAP_PITCH = 75.6

# PLACE
# The memory test and the spare cells took the starting utilization from 55.2% to 57.7%. At a target of 0.60 the
# placer then spread the engine's multiplier logic up to 475 um east of its register columns, which cost 0.3 ns
# of setup and 1.9 mW in repair buffers. At 0.66 that logic stays beside its columns again.
export PLACE_DENSITY = 0.66
export BITSLICE_UNITS = u_window u_fft_engine u_overlap_add u_subtract
export BITSLICE_RE_PATTERN = (^|[_./])(re|real)([_./\[]|$$)
export BITSLICE_IM_PATTERN = (^|[_./])(im|imag)([_./\[]|$$)
export BITSLICE_WORD_WIDTH = 32
export BITSLICE_BITS = 24
export BITSLICE_COPY_PATTERN = ^(select|result_swap)_q$$
export BITSLICE_DELAY_PATTERN = [._]delay_(re|im)_q$$
export BITSLICE_CAPTURE_ROWS = 2
export BITSLICE_TEST_PATTERN = [.]u_test[.]
export BITSLICE_TEST_SEQUENCE = u_memory_test_sequencer
export BITSLICE_TEST_CONTROL = u_memory_test_control
export RESET_TREE_BUFFER = sg13g2_buf_4
export RESET_TREE_FANOUT = 8
export PORT_BUFFER = sg13g2_buf_4
# Every load of the two test ports gets a tree of its own: the clock gates' SCE pins and the reset bypass muxes,
# and the memory test's logic that holds the macros idle in shift and ends a test.
export TEST_TREES = scan_en:* test_mode:*
export TEST_TREE_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export TEST_TREE_FANOUT = 8
export TEST_TREE_REACH = 600
# Spare cells for a metal-only fix, about 1% of the 42,500 placed cells: 14 clusters of 24 spares and 6 tie cells
# that hold their inputs. Fourteen clusters spread evenly over the 1.55 mm2 of rows would stand 330 um apart, so
# the least spacing is three quarters of that. Legalization spreads a cluster about 10 um beyond its first block
# of rows, so the block keeps 15 um from the fixed bit-slice registers.
export SPARE_CELLS = inv1:sg13g2_inv_1:4 inv2:sg13g2_inv_2:2 nand2:sg13g2_nand2_1:4 nor2:sg13g2_nor2_1:4 \
                     mux2:sg13g2_mux2_1:2 buf1:sg13g2_buf_1:2 buf2:sg13g2_buf_2:2 flop:sg13g2_dfrbp_1:2 \
                     tielo:sg13g2_tielo:1 tiehi:sg13g2_tiehi:1
export SPARE_CLUSTERS = 14
export SPARE_SPACING = 250
export SPARE_BIN = 50
export SPARE_ROWS = 4
export SPARE_FIXED_MARGIN = 15
export SPARE_TIE_LOW = tielo:sg13g2_tielo
export SPARE_TIE_HIGH = tiehi:sg13g2_tiehi
export SPARE_TIE_HIGH_PINS = RESET_B
export SPARE_TIE_FANOUT = 8

# REPORT
export REPORT_DERATE = 0.05
export IMAGE_WIDTH = 1600
export DOC_IMAGE_WIDTH = 720
export UNIT_IMAGE_WIDTH = 1200

# CTS
export FAST_LIB_FILES = $(IHP_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(IHP_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(IHP_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
# Register tree, derived in the floorplan note (Clock tree): an H of inverters on the upper layers to a tap at the
# centre of each column group and one at the control area, the tree builder's inverters below each tap, leaves of
# eight at 0.15 ns of slow-corner slew and 150 um, and delay where the builder leaves a branch early
export CTS_COLUMN_GROUPS = 4
export CTS_TOP_CELL = sg13g2_inv_16
export CTS_TOP_LAYERS = Metal4-Metal5
export CTS_TAP_INPUT_CELLS = sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
export CTS_CELLS = sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_buf_1 sg13g2_buf_2
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 150
export CTS_MAX_SLEW = 0.15
export CTS_CLOCK_GATE = sg13g2_slgcp_1
export CTS_SMALL_CLOCK_BUFFER = sg13g2_buf_4
export CTS_UNGATED_LEAF_CELL = sg13g2_buf_4
export CTS_DISTRIBUTION_CELLS = sg13g2_buf_4 sg13g2_buf_8
# Cells of delay with their slow-corner delay in ns, longest first
export CTS_PAD_CELLS_BEHIND = sg13g2_dlygate4sd3_1:0.60 sg13g2_dlygate4sd1_1:0.20 sg13g2_buf_2:0.09
export CTS_PAD_CELLS_FRONT = sg13g2_dlygate4sd3_1:0.60 sg13g2_dlygate4sd1_1:0.20 sg13g2_buf_2:0.09
export CTS_TAP_PAD_CELLS = sg13g2_buf_4:0.11 sg13g2_buf_16:0.06
export CTS_PAD_OVERSHOOT = 0.03
export CTS_PAD_ROUNDS = 12
export CTS_TAP_TOLERANCE = 0.02
export CTS_GATE_SLACK_MARGIN = 0.3
# Memory branches. The root buffer drives the trunk to every branch, and its size sets how far the memories'
# clocks lead the register tree at the fast corner, where the lead windows are narrowest.
export MEMORY_CLOCK = clk_core
export MEMORY_CLOCK_BUFFER = sg13g2_buf_8
export MEMORY_CLOCK_ROOT_BUFFER = sg13g2_buf_16
export MEMORY_CLOCK_REACH = 900
export APB_CLOCK = pclk
export APB_CLOCK_BUFFER = sg13g2_buf_16
export SETUP_SLACK_MARGIN = 0.2
# Sign-off's extraction gives the clock leaves up to 50 ps more delay than the flow's estimates, and the scan
# hops (Q straight to SCD) between gated branches have no logic to absorb it. At a margin of 0.1 six of them
# came out at 59 to 71 ps at the fast corner; at 0.13 the worst hold is 95 ps, for 1 ps of setup.
export HOLD_SLACK_MARGIN = 0.13
export MEMORY_HOLD_UNCERTAINTY = 0.15
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# ROUTE
export GRT_LAYER_ADJUSTMENTS = Metal2:0.65 Metal3:0.5 Metal4:0.15 Metal5:0.15
export GRT_SETUP_SLACK_MARGIN = 0.1
export GRT_SLEW_MARGIN = 30
export GRT_MAX_WIRE_LENGTH = 1200
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 10
export ROUTE_THREADS = 8

# FINISH
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export KLAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt
export KLAYOUT_LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
export GDS_FILES = $(IHP_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                   $(IHP_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
                   $(IHP_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
export GDS_ALLOW_EMPTY = RM_IHPSG13_[12]P_BITKIT_.*

# CLOCK CHECK
# Loads and slow-corner slew of every clk_core tree net, and the lead of each memory's clock over its own
# registers as a window at each corner (instance:corner:low:high, ns), derived in the floorplan note (Clock tree)
export CTS_NET_LOADS_MAX = 8
export CTS_NET_SLEW_MAX = 0.40
export MEMORY_LEAD_WINDOWS = *u_frame_ram*:slow:0.70:2.20 *u_frame_ram*:fast:0.43:1.70 \
                             *u_overlap_ram*:slow:0.82:2.20 *u_overlap_ram*:fast:0.47:1.70 \
                             *u_delay_ram*:slow:0.43:2.20 *u_delay_ram*:fast:0.30:1.70 \
                             *u_spectrum_ram0*:slow:0.77:2.20 *u_spectrum_ram0*:fast:0.43:1.70 \
                             *u_spectrum_ram1*:slow:0.89:2.20 *u_spectrum_ram1*:fast:0.47:1.70
