# ============================================================================
# grt_layers.tcl : global routing capacity by layer
# ============================================================================

# The platform holds back a quarter of every layer. Cell pins sit on M1 and
# are reached through M2 and M3, so those keep most of that reserve. M4 and
# M5 carry no cell pins inside a partition and only SRAM pins at the macro
# edges, so less of them is held back.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10

# Above the partitions the top routes on M6 and M7, which reach no cell pin
# at all, so they keep the same small reserve.
if {$::env(MAX_ROUTING_LAYER) eq "M7"} {
    set_global_routing_layer_adjustment M6 0.10
    set_global_routing_layer_adjustment M7 0.10
}
