# ============================================================================
# settings.mk : flow settings shared by every level
# ============================================================================

export PLATFORM            = asap7
export PROJECT_DIR        ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR            = $(PROJECT_DIR)/flow
export WORK_HOME           = $(PROJECT_DIR)/build/$(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/netlist.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/$(DESIGN_NAME)_layout.sdc
export ASAP7_USE_VT        = RVT LVT SLVT
export CORNER              = WC

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup at SS and hold at SS and FF. The SRAM views are typical only and
# serve both corners.
export CORNERS             = slow fast
export ADDITIONAL_LIBS     = $(SLOW_MACRO_LIBS)
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export MACRO_PLACE_HALO    = 1.0 1.0
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export OR_SEED                = 7

# The flow's metric reports after each stage are left out; the project's
# own stage reports take their place.
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree's own repair is skipped: the port budgets count from the mean
# clock arrival at the registers, so the constraints are read again once
# the tree stands, and only then is timing repaired.
export SKIP_CTS_REPAIR_TIMING = 1
export FUNCTIONAL_SDC         = $(PROJECT_DIR)/constraints/$(DESIGN_NAME)_layout.sdc
export PRE_CTS_TCL            = $(FLOW_DIR)/common/sram_clock_detach.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/common/cts_post.tcl

# SLVT buffers keep the insertion delay short, which the top must match and
# on which the 5% derates act. Every top port register loses a tenth of its
# latency to them, and the lite phase pin has the least room for that.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
                                -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
export HOLD_SLACK_MARGIN      = 6

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/common/grt_layers.tcl
export POST_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/common/route_eco.tcl
export ROUTE_ECO_HOLD_MARGIN  = $(HOLD_SLACK_MARGIN)
export ROUTE_ECO_DRC_CALLS    = 2
export ROUTE_ECO_ROUNDS       = 2


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The hooks after the floorplan (flop swap) and after global placement
# (stitching by location) are left free for scan insertion, whose settings
# come from this file once it exists.
-include $(FLOW_DIR)/scan/scan.mk
