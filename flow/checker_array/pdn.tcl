# ============================================================================
# pdn.tcl : top supply, M6 and M7 straps under an M8 and M9 mesh
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top cells and straps
# ----------------------------------------------------------------------------

# M1, M2 and M5 feed the top's own rows in the strip and the channels. M6
# and M7 cross the whole die, over the partitions too. The M8 and M9 mesh
# lies under the bumps, whose rails stand 50 um apart. With M7 every
# 21.6 um and the mesh every 50 um the drop at the top was 8.1% (limit
# 2.0%), and with the mesh every 10 um 1.7%. On the compact floorplan the
# cache's 84 mW in 21,000 um2 then dropped VSS by 2.09% at its centre, and
# 2.16% with the mesh straps 1.4 um wide, so the mesh, which carries no
# signals, has straps of 2 um, the widest that the layers allow. Wider M7
# straps (0.8 um) broke the deck's maximum M7 width of 0.64 um (M7.W.2).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4  -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 3.0   -pitch 10.0 -offset 12.5
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 3.0   -pitch 10.0 -offset 12.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches: the default via arrays between M6 and M7 stand closer than
# the deck's V6 spacing, and those between M8 and M9 break the GDS wires.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Each partition's supply pins are its M5 straps, which the M6 straps above
# cross everywhere.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {checker_tile shared_icache} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M5 M6}
