# ============================================================================
# global_place_ties.tcl : after global placement, for a level whose constant
# output ports need tie cells of their own
# ============================================================================

# Global placement starts by removing synthesis's buffers, which leaves the
# constant outputs on shared tie nets. They get tie cells of their own
# first; the common steps after global placement follow.
source $::env(TIE_OUTPUTS_TCL)
source $::env(GLOBAL_PLACE_POST_TCL)
