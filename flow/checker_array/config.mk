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

# The partitions' own GDS goes into the top's at the merge.
export ADDITIONAL_GDS  = $(foreach level,checker_tile shared_icache,\
                           $(PROJECT_DIR)/build/$(level)/results/asap7/$(level)/base/6_final.gds)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core 565.596 x 404.19 um (10474 sites, 1497 rows). Across: the west
# strip of 40 um, two tile columns, two 12 um channels and the cache
# column. Up: two tile rows and the record channel, which the cache
# column matches with the cache, the 8.4 um strip for the AXI4 slices
# above it and the fill fabric's rows below it.
export DIE_AREA            = 0 0 567.756 406.35
export CORE_AREA           = 1.08 1.08 566.676 405.27
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/checker_array/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/checker_array/pins.tcl
export PDN_TCL             = $(FLOW_DIR)/checker_array/pdn.tcl
# Every second M6 strap over the record channel is taken out, since
# global routing overflowed there on M2 and M4.
export POST_PDN_TCL        = $(FLOW_DIR)/checker_array/pdn_channel_straps.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY       = 0.50
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/checker_array/fences.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The top's registers are delayed after the tree to the mean arrival of the
# partitions' registers at SS.
export CLOCK_BALANCE_TCL = $(FLOW_DIR)/common/clock_balance.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The flow leaves the constant outputs on shared tie nets, so that ports
# which are one net inside this level are several nets at the level above,
# a short in its layout-versus-schematic. The routing ECO step gives each
# constant output a tie cell of its own and routes only those nets.
export TIE_OUTPUTS_TCL = $(FLOW_DIR)/common/tie_outputs.tcl

# Nets from the fill fabric to the far tiles cross the record channel,
# where the router can send one round. The routing ECO step ends with the
# router's own repair of routed timing, which routes such nets again.
export ROUTE_ECO_ROUTED_REPAIR = 1

# Global routing ends with a few tracks of overflow at the mouths of the
# channels, which detailed routing clears. The global route is accepted
# with it, and the routed database is held to zero violations.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/checker_array/final_report.tcl
