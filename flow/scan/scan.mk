# ============================================================================
# scan.mk : scan flop swap and chain stitching hooks
# ============================================================================

# The flow has no scan insertion that works on this kit, so both steps are
# odb scripts. The swap runs on the netlist before the macros and the grid
# are placed; the chains are stitched once global placement has put every
# flop and port in place, so that the repair that follows buffers them.
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/global_place_post.tcl
export SCAN_CHAIN_FILE       = $(WORK_HOME)/scan_chains.tsv

# Spare cells go in after global placement, ahead of the stitching, so
# that the spare flops join the chains.
export SPARE_CELLS_TCL       = $(FLOW_DIR)/common/spares.tcl
