# ============================================================================
# config.mk
# ORFS configuration of the kdir_slice partition
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME         = kdir_slice
export DESIGN_NICKNAME     = kdir_slice

export VERILOG_FILES       = $(KDIR_RTL_FILES)
export SDC_FILE            = $(KDIR_FLOW)/kdir_slice_func.sdc
export KDIR_SDC            = $(SDC_FILE)

export ADDITIONAL_LEFS     = $(SRAM_LEF)
export ADDITIONAL_LIBS     = $(SRAM_LIB)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# DIE_AREA, CORE_AREA and the macro and pin scripts come from floorplan_slice.py,
# which sizes the core from the synthesised netlist.
KDIR_FLOORPLAN_DIR        ?= $(WORK_HOME)/floorplan
-include $(KDIR_FLOORPLAN_DIR)/floorplan.mk

export MACRO_PLACEMENT_TCL = $(KDIR_FLOORPLAN_DIR)/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(KDIR_FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(KDIR_FLOW)/kdir_slice/pdn.tcl
export MAX_ROUTING_LAYER   = M6
export IO_PLACER_H         = M4
# The 515 signal pins take the whole north edge on M3 and M5. Placed on M5
# alone, they gathered within 54 um of the 99.4 um edge, and the top's
# detailed router left its markers in front of them (run 37). At a least
# distance of 0.32 um the edge holds 293 places on M3 (9 tracks of 0.036 um)
# and 282 on M5 (7 tracks of 0.048 um), 575 for 515 pins.
export IO_PLACER_V         = M3 M5
export PLACE_PINS_ARGS     = -min_distance 0.32

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY       = 0.62

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is repaired to 20 ps at the slice. With the common 10 ps, run 67 left
# an input path into a flop behind a gated branch 0.8 ps short at FF in
# sign-off, and the plan keeps about 6 ps inside the slice for flat timing.
export HOLD_SLACK_MARGIN   = 20
