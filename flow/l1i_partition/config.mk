# ============================================================================
# config.mk  Flow settings of the hardened cluster partition
# ============================================================================

export DESIGN_NAME     = l1i_partition
export DESIGN_NICKNAME = l1i_partition
export PLATFORM        = asap7

PARTITION_SCRIPTS      = flow/scripts

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The final revision builds from the patched copy's file list.
PARTITION_DESIGN_JSON ?= designs/l1i_partition.json
export VERILOG_FILES  := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PARTITION_DESIGN_JSON)'))['files']))")
export SDC_FILE        = constraints/l1i_partition_func.sdc

# The SDC is sourced again after the clock tree, when SDC_FILE is no longer set.
export PARTITION_SDC   = $(SDC_FILE)

# scan_en stays free in the flow, so that shift paths get hold repair.
export SCAN_EN_FREE    = 1

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# ----------------------------------------------------------------------------
# Corners and cells
# ----------------------------------------------------------------------------

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Only the abstract's typical view, for power and clock slew at the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The first flavour gives the flops and the clock buffers.
export ASAP7_USE_VT    = LVT RVT SLVT

# DONT_USE_CELLS is set on the command line (see the Makefile), because the
# platform overwrites it here.

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock full-adder map gives slow ripple carries at this period.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL       = $(PARTITION_SCRIPTS)/partition_outline.tcl
export FOOTPRINT_TCL           = $(PARTITION_SCRIPTS)/partition_pins.tcl
export POST_FLOORPLAN_TCL      = $(PARTITION_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL     = $(PARTITION_SCRIPTS)/partition_macros.tcl
export TAPCELL_TCL             = $(PARTITION_SCRIPTS)/tapcell.tcl
export PDN_TCL                 = $(PARTITION_SCRIPTS)/partition_pdn.tcl

export PARTITION_UTILIZATION   = 0.50
export PARTITION_ASPECT        = 1.5

# Outline frozen with the RTL (commit be906c8). Every run since run 03
# derived exactly this outline from the two lines above, which now only
# report the utilisation that it gives.
export DIE_AREA                = 0 0 97.2 144.72
export CORE_AREA               = 1.08 1.08 96.12 143.64
export PARTITION_NORTH_BAND    = 6
export PARTITION_CHANNEL       = 12
export MACRO_PLACE_HALO        = 2 2
export MACRO_ROWS_HALO_X       = 1
export MACRO_ROWS_HALO_Y       = 1
export TAG_ROW_GAP             = 0.288

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY           = 0.62
export POST_GLOBAL_PLACE_TCL   = $(PARTITION_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL   = $(PARTITION_SCRIPTS)/supply_connect.tcl
export SCAN_TAIL_EXCLUDE       = *sync*
export SCAN_PORT_BUFFER        = BUFx2_ASAP7_75t_L

# Repairs before routing keep 20 ps of setup and 20% of slew and load in
# hand: global-route parasitics had let a hold cell cost 17 ps of setup and
# 18 pins pass the 320 ps slew limit (run 08). A slew margin of 30% did not
# help (run 11: 28 pins, against 4 at 20% in run 09).
export HOLD_SLACK_MARGIN       = 10
export SETUP_SLACK_MARGIN      = 20
export SLEW_MARGIN             = 20
export CAP_MARGIN              = 20
export TNS_END_PERCENT         = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL             = $(PARTITION_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(PARTITION_SCRIPTS)/post_cts.tcl

# BUFx8 throughout. The builder splits every gated net down to eight flops a
# leaf, and its default BUFx24 there took 3% of the free area. Dummy loads
# are left out to save area, and hold repair needed no more cells without
# them.
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets \
                                 -buf_list BUFx8_ASAP7_75t_L -dont_use_dummy_load

# Banks are clocked ahead of the registers, in ps at the fast corner.
export BANK_CLOCK_ADVANCE      = 50
export BANK_CLOCK_BUFFER       = BUFx4_ASAP7_75t_L

# Leaves over this slew at the slow corner (ps, placement estimate) get a
# stronger buffer, against sign-off's 60 ps at the typical corner.
export CLOCK_LEAF_SLEW         = 45

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL    = $(PARTITION_SCRIPTS)/pre_grt.tcl
export GRT_LAYER_ADJUST        = 0.15

# The router has settled by its tenth iteration on this block.
export DETAILED_ROUTE_END_ITERATION = 20

# Drivers of pins above this slew (ps) on the extracted routed wires are
# swapped to SLVT (slew_eco.tcl), against sign-off's 320 ps.
export SLEW_ECO_LIMIT_PS       = 300
