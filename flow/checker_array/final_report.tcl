# ============================================================================
# final_report.tcl : RC of the mesh layers before the final report
# ============================================================================

# The platform's RC table stops at M7, and the supply analysis stops on the
# M8 and M9 mesh without a resistance. These are the extraction rules'
# values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
