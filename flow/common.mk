# ============================================================================
# common.mk
# ORFS settings shared by the slice and the top
# ============================================================================

KDIR_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
KDIR_ROOT := $(abspath $(KDIR_FLOW)/..)

export PLATFORM            = asap7

# The SDCs leave scan_en and test_mode free and tighten clock slew in the flow
export KDIR_IN_FLOW        = 1
export SYNTH_HDL_FRONTEND  = slang

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Packages first, then every module. Each level elaborates from its own top.
# KDIR_RTL_DIR may name a frozen copy of rtl/, so a long run sees one version.
KDIR_RTL_DIR  ?= $(KDIR_ROOT)/rtl
KDIR_RTL_FILES = $(sort $(wildcard $(KDIR_RTL_DIR)/*_pkg.sv)) \
                 $(filter-out %_pkg.sv,$(sort $(wildcard $(KDIR_RTL_DIR)/*.sv)))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# LVT comes first, so flops, clock buffers, ties and fill are LVT.
export ASAP7_USE_VT        = LVT SLVT
export CORNER              = WC
export SYNTH_HIERARCHICAL  = 0

# Yosys's own mapping without the full adder map, then ABC's area script,
# which still maps for delay. At placement this gave the slice a WNS of
# -34 ps against -104 ps for the stock script, for 9% more cells.
export SYNTH_ARGS          = -noabc
export ABC_AREA            = 1
export ADDER_MAP_FILE      =

# ----------------------------------------------------------------------------
# Corners for implementation
# ----------------------------------------------------------------------------
export SRAM_LIB            = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SRAM_LEF            = $(PLATFORM_DIR)/lef/fakeram_256x64.lef

export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(KDIR_SLOW_BLOCK_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(KDIR_FAST_BLOCK_LIBS)
export TYPICAL_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(SRAM_LIB)

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export POST_FLOORPLAN_TCL            = $(KDIR_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(KDIR_FLOW)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER   = M2
export HOLD_SLACK_MARGIN   = 10
# Repair keeps 20% below the cells' slew and capacitance limits, which
# routed wires overran at both levels: 22,356 pins over 320 ps of slew at
# SS at the top (run 35), 119 on one high-fanout net of the slice (run 38).
export SLEW_MARGIN         = 20
export CAP_MARGIN          = 20
export SETUP_SLACK_MARGIN  = 0
export TNS_END_PERCENT     = 100

# Cells that placement adds are tied to the supplies at once.
export POST_GLOBAL_PLACE_TCL         = $(KDIR_FLOW)/global_connect.tcl
export POST_RESIZE_TCL               = $(KDIR_FLOW)/global_connect.tcl
export POST_DETAIL_PLACE_TCL         = $(KDIR_FLOW)/global_connect.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Port budgets follow the built tree, so timing repair after CTS runs from a
# hook that reads the SDC again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL         = $(KDIR_FLOW)/pre_cts.tcl
export POST_CTS_TCL        = $(KDIR_FLOW)/post_cts.tcl
export KDIR_LEAF_REACH_UM  = 40

# Large LVT buffers keep the insertion delay and its spread between corners
# short.
export CTS_BUF_LIST        = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
