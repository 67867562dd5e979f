# ============================================================================
# global_place_post.tcl : after global placement, fences off, spares, chains
# ============================================================================

# Fences serve global placement only. Repair buffers join no group, so the
# legalizer would push every buffer inside a fence out of it.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    puts "global_place_post: fence [$region getName] removed"
    odb::dbRegion_destroy $region
}

source $::env(SPARE_CELLS_TCL)
source $::env(FLOW_DIR)/scan/scan_stitch.tcl
