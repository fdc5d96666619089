# ============================================================================
# picture.tcl
# Picture of a layout from its DEF
# ============================================================================

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(FLOW_PICTURE_DEF)

# Cells, macros, keep-outs and cell density; the grid and the pins would hide
# the placement.
proc draw_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/M1" visible false
    gui::set_display_controls "Layers/M2" visible false
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -width 1000 $::env(FLOW_PICTURE)
}

gui::show draw_picture false
