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

# Core 94.878 x 218.97 um (1757 sites, 811 rows) at 59.0% starting
# utilization. The width holds four columns of data macros and two bands
# of 16.0 and 12.0 um; the height holds two tag macros and two data macros in each
# column and a spine of 25.4 um above them.
export DIE_AREA            = 0 0 95.958 220.05
export CORE_AREA           = 0.54 0.54 95.418 219.51
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/shared_icache/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/shared_icache/pins.tcl
# The west pins all stand beside the 27 um spine, on every M4 track.
export PLACE_PINS_ARGS     = -min_distance 1 -min_distance_in_tracks
export PDN_TCL             = $(FLOW_DIR)/common/partition_pdn.tcl
# A 64x21 tag macro is 5.5 um wide, so straps every 4.32 um crossed it
# once and its current came through 14 vias: 0.83% of drop against 0.5%.
# Straps every 2.16 um cross it twice.
export PDN_M5_PITCH        = 2.16

# Over the bands every second strap is taken out after the grid is built,
# which leaves the rows with straps every 4.32 um, as in the tile. The bands'
# nets run along them, and at 2.16 um the straps held back the vertical
# tracks where the two data macros of each column meet.
export PDN_ROW_M5_PITCH    = 4.32
export POST_PDN_TCL        = $(FLOW_DIR)/common/pdn_row_straps.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY       = 0.60

# Nets between bands are led through the spine before detailed placement.
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/spine_buffers.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The flow leaves the constant outputs on shared tie nets, so that ports
# which are one net inside this level are several nets at the level above,
# a short in its layout-versus-schematic. The routing ECO step gives each
# constant output a tie cell of its own and routes only those nets.
export TIE_OUTPUTS_TCL = $(FLOW_DIR)/common/tie_outputs.tcl

# Global routing ends with a little overflow (under 0.2% of the demand, at
# the foot of the bands), which detailed routing clears. The global route
# is accepted with it, and the routed database is held to zero violations.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
