# ============================================================================
# config.mk : shared instruction cache partition
# ============================================================================

export DESIGN_NAME = shared_icache
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export SLOW_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib
export FAST_MACRO_LIBS = $(SLOW_MACRO_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x21.lef

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core 210.06 x 97.2 um (3890 sites, 360 rows) at 60% starting utilization.
export DIE_AREA            = 0 0 211.14 98.28
export CORE_AREA           = 0.54 0.54 210.60 97.74
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/shared_icache/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/shared_icache/pins.tcl
export PDN_TCL             = $(FLOW_DIR)/common/partition_pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY       = 0.60
