# ============================================================================
# config.mk : checker array top level
# ============================================================================

export DESIGN_NAME = checker_array
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Placed abstracts of the two partitions, one timing view per corner.
VIEWS = $(PROJECT_DIR)/build/checker_tile/views $(PROJECT_DIR)/build/shared_icache/views
export SLOW_MACRO_LIBS = $(foreach view,$(VIEWS),$(wildcard $(view)/*_slow.lib))
export FAST_MACRO_LIBS = $(foreach view,$(VIEWS),$(wildcard $(view)/*_fast.lib))
export ADDITIONAL_LEFS = $(foreach view,$(VIEWS),$(wildcard $(view)/*.lef))

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core 439.776 x 522.72 um (8144 sites, 1936 rows). Across: the west strip
# of 40 um, two tile columns and a 12 um channel. Up: two tile rows, the
# record channel, the cache and an 8.4 um strip for the AXI4 slices.
export DIE_AREA            = 0 0 441.936 524.88
export CORE_AREA           = 1.08 1.08 440.856 523.80
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/checker_array/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/checker_array/pins.tcl
export PDN_TCL             = $(FLOW_DIR)/checker_array/pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY       = 0.50

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/checker_array/final_report.tcl
