# ============================================================================
# handoff_sdc.tcl : one mode's constraints as applied to the routed level
# ============================================================================

set level    $::env(LEVEL)
set mode     $::env(MODE)
set project  $::env(PROJECT_DIR)
set out      $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner flavour} {slow SS fast FF} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${flavour}_nldm_*.lib*] {
        read_liberty -corner $corner $lib
    }
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
    foreach partition $::env(PARTITIONS) {
        read_liberty -corner $corner $project/build/$partition/views/${partition}_$corner.lib
    }
}
read_db $::env(DATABASE)

source $platform/setRC.tcl
extract_parasitics -ext_model_file $::env(HANDOFF_RULES) -for_timing

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets name the register nearest the mean clock arrival, which
# is only known on the routed clock. Writing the constraints back resolves
# that choice into a plain reference pin, so the file needs no helper.
set ::clock_tree_built 1
read_sdc $project/constraints/${level}_$mode.sdc
write_sdc -digits 4 $out/${level}_$mode.sdc
