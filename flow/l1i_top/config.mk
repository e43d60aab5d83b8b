# ============================================================================
# config.mk  ORFS settings for the l1i_top level
# ============================================================================

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(TOP_FLOW_DIR)/../..)

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------
export DESIGN_NAME     = l1i_top
export DESIGN_NICKNAME = l1i_top
export PLATFORM        = asap7

# The first threshold gives the flops and the clock buffers. RVT must stay
# loaded because the clock-gate wrapper instantiates the RVT ICG cell.
export ASAP7_USE_VT = LVT RVT SLVT

# Every value computed by a shell is expanded once (:=), because make 4.4
# hands the exported variables to each $(shell), which would run them again.
DESIGN_FILES := $(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(PROJECT_ROOT)/design.json)
PARTITION_FILES := $(filter-out rtl/l1i_clock_gate.sv,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(PROJECT_ROOT)/designs/l1i_partition.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/l1i_top_func.sdc

# SDC_FILE is unset once the tree is built, so the hooks read this name
export TOP_SDC_FILE := $(SDC_FILE)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
PARTITION_DIR         ?= $(PROJECT_ROOT)/build/l1i_partition
PARTITION_LEF         ?= $(PARTITION_DIR)/l1i_partition.lef
PARTITION_GDS         ?= $(PARTITION_DIR)/6_final.gds
PARTITION_SLOW_LIB    ?= $(PARTITION_DIR)/l1i_partition_slow.lib
PARTITION_FAST_LIB    ?= $(PARTITION_DIR)/l1i_partition_fast.lib
PARTITION_TYPICAL_LIB ?= $(PARTITION_DIR)/l1i_partition_typical.lib

FILTER_BANK_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
FILTER_BANK_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

# Once the partition's views exist, its Liberty cell stands for its RTL. Until
# then synthesis parses the partition RTL with the partition's banks and makes
# it a black box, so that the top can be synthesised first.
PARTITION_BANK_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                      $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x28.lib

ifneq ($(wildcard $(PARTITION_SLOW_LIB)),)
export VERILOG_FILES   = $(addprefix $(PROJECT_ROOT)/,$(filter-out $(PARTITION_FILES),$(DESIGN_FILES)))
export ADDITIONAL_LIBS = $(FILTER_BANK_LIB) $(PARTITION_SLOW_LIB)
else
export VERILOG_FILES    = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export ADDITIONAL_LIBS  = $(FILTER_BANK_LIB) $(PARTITION_BANK_LIBS)
export SYNTH_BLACKBOXES = l1i_partition
endif
export ADDITIONAL_LEFS  = $(FILTER_BANK_LEF) $(wildcard $(PARTITION_LEF))
export ADDITIONAL_GDS   = $(wildcard $(PARTITION_GDS))
export GDS_ALLOW_EMPTY  = fakeram.*

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(FILTER_BANK_LIB) $(wildcard $(PARTITION_SLOW_LIB))
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(FILTER_BANK_LIB) $(wildcard $(PARTITION_FAST_LIB))
# typical only for the hand-off view of that corner (top-abstract)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(FILTER_BANK_LIB) $(wildcard $(PARTITION_TYPICAL_LIB))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so it is barred on make's command line (the
# platform overwrites DONT_USE_CELLS here), and SLVT is barred in synthesis
# too, because ABC would map almost half the logic to it. The stock adder
# map and ABC's coarse pass give slow adders and comparators on ASAP7.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Eight partitions in one row along the south edge, the east column for the
# L2 port, pre-decoder, arbiter and filter, and the north strip above. Sizes
# in um. Partitions sit on a 1.728 x 4.32 grid, the common multiple of the
# M2 to M7 track pitches and the row height, so that their pins stay on the
# top's tracks: x steps of TOP_GRID_X, and a south channel of two y steps.
export TOP_GRID_X         = 1.728
export TOP_CORE_MARGIN    = 1.08
export TOP_WEST_CHANNEL   = 1.728
export TOP_SOUTH_CHANNEL  = 8.64
export TOP_MIN_CHANNEL    = 4.32
export TOP_EAST_COLUMN    = 81.216
export TOP_NORTH_STRIP    = 50.0

PARTITION_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(PARTITION_LEF) 2>/dev/null)

# Partition pitch: width plus the narrowest channel, rounded up to the grid
export TOP_PARTITION_PITCH := $(shell echo $(PARTITION_SIZE) | awk -v g=$(TOP_GRID_X) \
    -v c=$(TOP_MIN_CHANNEL) '{ n = ($$1 + c) / g; n = (n == int(n)) ? n : int(n) + 1; printf "%.3f", n * g }')

DIE_WIDTH  := $(shell awk -v w=$(TOP_WEST_CHANNEL) -v p=$(TOP_PARTITION_PITCH) \
    -v e=$(TOP_EAST_COLUMN) 'BEGIN { printf "%.3f", w + 8 * p + e }')
DIE_HEIGHT := $(shell echo $(PARTITION_SIZE) | awk -v s=$(TOP_SOUTH_CHANNEL) -v n=$(TOP_NORTH_STRIP) \
    '{ h = (s + $$2 + n) / 1.08; h = (h == int(h)) ? h : int(h) + 1; printf "%.3f", h * 1.08 }')

export DIE_AREA  := 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA := $(TOP_CORE_MARGIN) $(TOP_CORE_MARGIN) \
    $(shell awk -v m=$(TOP_CORE_MARGIN) -v w=$(DIE_WIDTH) -v h=$(DIE_HEIGHT) \
    'BEGIN { printf "%.3f %.3f", w - m, h - m }')

# Half a channel of row halo on each side, so that no short rows without
# taps are left between partitions.
export MACRO_ROWS_HALO_X = 3.456
export MACRO_ROWS_HALO_Y = 2.16
export MACRO_PLACE_HALO  = 3.456 2.16

export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL         = $(PROJECT_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW_DIR)/pdn_straps.tcl

# Flops become scan flops before the grid is built
export SCAN_ENABLE_PORT   = scan_en
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_replace.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Routability mode kept inflating cells against the partitions' blockages
# without converging, while the top's own cells fill a tenth of the free area.
export PLACE_DENSITY          = 0.40
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW_DIR)/pre_gpl.tcl
export TABLE_PAD_SITES        = 2
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW_DIR)/place_repair.tcl
export PARTITION_OUTPUT_SPAN  = 50
export PARTITION_OUTPUT_BUFFER = BUFx4_ASAP7_75t_L
export REPEATER_PITCH         = 100

# A synchroniser's first stage never ends a chain
export SCAN_TAIL_EXCLUDE      = *stage_n*
export SCAN_PORT_BUFFER       = BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Port budgets follow the tree, so timing repair runs after the SDC is read
# again in the post-tree hook.
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/pre_cts.tcl
export TOP_EAST_ROOT_BUFFER   = BUFx24_ASAP7_75t_L

# BUFx8 leaves, as in the partition: the stock BUFx24 went under every one of
# the class table's 128 clock gates, which drive eight flops each. Buffers
# every 100 um along the branches, so that the builder buffers the strip's
# long branches itself.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -root_buf BUFx24_ASAP7_75t_L -sink_clustering_buffer BUFx8_ASAP7_75t_L \
                                -distance_between_buffers 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_HOOKS_DIR          = $(TOP_FLOW_DIR)
export PROJECT_ROOT
export PARTITION_DIR

# The partition trunk: buffers along the south edge of the north strip, this
# far above the partitions' clock pins (um), and the delay cell that brings
# the register tree or the trunk to the partitions' register mean.
export TOP_TRUNK_BUFFER       = BUFx16f_ASAP7_75t_L
export TOP_TAP_BUFFER         = BUFx8_ASAP7_75t_L
export TOP_TRUNK_OFFSET       = 3.0
export TOP_DELAY_BUFFER       = BUFx4_ASAP7_75t_L

# Routed minus estimated arrival, in ps, of the partitions' registers and of
# the clk_ctl registers against the top's clk registers (run 36)
export TRUNK_ROUTED_SHIFT_SLOW = 34
export TRUNK_ROUTED_SHIFT_FAST = 22
export CTL_ROUTED_SHIFT_SLOW   = -30
export CTL_ROUTED_SHIFT_FAST   = -32

# Filter banks are clocked ahead of the registers, in ps at the fast corner.
export BANK_CLOCK_ADVANCE     = 50
export BANK_CLOCK_BUFFER      = BUFx6f_ASAP7_75t_L
export BANK_FEED_PS_PER_UM    = 0.5
# Setup, slew and load are repaired with margins in hand for the routed
# parasitics, as in the partition.
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 20
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export CLOCK_LEAF_SLEW        = 45
export CLOCK_LEAF_SPAN        = 60

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/pre_grt.tcl
export CLOCK_NDR_MIN_SPAN    = 80

# The global router's cell on this platform, for the trunk corridors that
# pre_grt.tcl keeps free and pre_drt.tcl hands to the trunk
export TRUNK_GCELL           = 0.57
export SLEW_ECO_LIMIT_PS     = 300
export SLEW_ECO_CLOCK_PS     = 60

export HOLD_ECO_MARGIN       = 5
# Paths from up to this many startpoints into each missing endpoint are
# mended in a round, each its own miss (hold_eco.tcl)
export HOLD_ECO_END_PATHS    = 16
# Paths from a partition output (hold) and into a partition input (setup,
# by SLVT twins) keep the room that flat timing takes back inside the
# partition, whose view carries no derate (run 41: 17.5 and 20.4 ps).
export HOLD_ECO_PARTITION_MARGIN   = 25
# Paths from input ports: the flow read them 5.5 ps better than sign-off
export HOLD_ECO_PORT_MARGIN        = 13
export TWIN_ECO_PARTITION_SETUP_PS = 30
export HOLD_ECO_SLEW_MARGIN  = 10
export HOLD_ECO_SIZE_SLEW_PS = 240
export TWIN_ECO_HOLD_PS      = 10
export PORT_TRIM_PS          = 35
# Loads that no driver size brings under their limit get a buffer of their
# own; a partition input's limit is its view's 150 ps less 10. The register
# clock pins of a leaf with one over HOLD_ECO_CLOCK_SPLIT_PS at SS get leaf
# buffers beside them (sign-off's limit is 60 ps at TT).
export HOLD_ECO_PARTITION_SLEW_PS = 140
export HOLD_ECO_SPLIT_BUFFER      = BUFx6f_ASAP7_75t_SL
export HOLD_ECO_CLOCK_SPLIT_PS    = 60
export HOLD_ECO_CLOCK_BUFFER      = BUFx4f_ASAP7_75t_SL
# A port register more than PORT_REHANG_PS from the clk mean at FF moves to
# a leaf within PORT_REHANG_UM that brings it within that figure. With 35
# ps, run 41 moved five registers at 48 to 60 ps.
export PORT_REHANG_PS        = 45
export PORT_REHANG_UM        = 25
export PRE_DETAIL_ROUTE_TCL  = $(TOP_FLOW_DIR)/pre_drt.tcl
# The final drop's new gates: bins of the spreading, the share of a bin's
# area that its cells may take, and sites of padding on each side for their
# legalisation (final_eco.tcl)
export FINAL_ECO_BIN_UM      = 5
export FINAL_ECO_DENSITY     = 0.3
export FINAL_ECO_PADDING     = 4

# The stock repair at global route is replaced by post_grt.tcl. The trunk's
# global route detours round its own corridors, so its parasitics there are
# not those of the routed trunk, and the stock hold repair chased misses at
# the partitions' inputs that the routed layout does not have (run 14).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW_DIR)/post_grt.tcl

# M4 to M7 keep a little in reserve. With 0.15, M6 in the class table's
# block lacked one or two tracks in 23 gcells and global route stopped (run
# 23); with 0.10 it lacked one track in two gcells there after 60 extra
# iterations (run 30).
export GRT_LAYER_ADJUST      = 0.08
export GRT_M2_ADJUST         = 0.55
export GRT_M3_ADJUST         = 0.35
export DETAILED_ROUTE_END_ITERATION = 20
