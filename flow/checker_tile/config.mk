# ============================================================================
# config.mk : checker tile partition
# ============================================================================

export DESIGN_NAME = checker_tile
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export SLOW_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export FAST_MACRO_LIBS = $(SLOW_MACRO_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core 201.744 x 194.94 um (3736 sites, 722 rows): 62% starting utilization
# with the scan flops and spare cells in.
export DIE_AREA            = 0 0 202.824 196.02
export CORE_AREA           = 0.54 0.54 202.284 195.48
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/checker_tile/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/checker_tile/pins.tcl
export PDN_TCL             = $(FLOW_DIR)/common/partition_pdn.tcl
# M5 straps every 4.32 um left 0.33% of static drop (limit 0.5%).
export PDN_M5_PITCH        = 4.32
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A high target keeps each checker together in its band. At 0.55 the cells
# spread evenly over every band and the spine, and the nets between bands
# grew five times over.
export PLACE_DENSITY       = 0.70
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/checker_tile/fences.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global routing ends with a little overflow (under 0.2% of the demand, at
# the foot of the bands), which detailed routing clears. The global route
# is accepted with it, and the routed database is held to zero violations.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
