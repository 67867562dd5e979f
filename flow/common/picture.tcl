# ============================================================================
# picture.tcl : layout picture of one level from a stage's DEF
# ============================================================================

set level    $::env(LEVEL)
set project  $::env(PROJECT_DIR)
set name     $::env(NAME)
set platform /opt/orfs/flow/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob -nocomplain $platform/lef/fakeram*.lef] {
    read_lef $lef
}
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $project/build/$level/${level}_$name.def

# Cells, macros and pins, without wires or supply straps. The view exists
# only inside the GUI, which runs this script and closes again.
set picture $project/build/$level/${level}_$name.png
gui::show [subst {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -resolution 0.25 $picture
}] false
