# ============================================================================
# picture.tcl
# Picture of a layout from its DEF
# ============================================================================

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(FLOW_PICTURE_DEF)

# A placed layout shows cells, macros, keep-outs and cell density, since the
# grid and the pins would hide the placement. A routed layout shows cells,
# macros and the M8 and M9 grid over them, without the signal wires.
proc draw_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    if {[info exists ::env(FLOW_PICTURE_WIRES)]} {
        gui::set_display_controls "Nets/*" visible true
        gui::set_display_controls "Shape Types/*" visible true
        gui::set_display_controls "Instances/Physical/*" visible false
        foreach layer {V1 V2 V3 V4 V5 V6 V7 V8 M4 M5 M6 M7 Pad} {
            gui::set_display_controls "Layers/$layer" visible false
        }
        if {[info exists ::env(FLOW_PICTURE_HIDE)]} {
            foreach layer $::env(FLOW_PICTURE_HIDE) {
                gui::set_display_controls "Layers/$layer" visible false
            }
        }
        foreach inst [[ord::get_db_block] getInsts] {
            if {[regexp $::env(FLOW_PICTURE_WIRES) [$inst getName]]} { gui::highlight_inst [$inst getName] 0 }
        }
    } elseif {[info exists ::env(FLOW_PICTURE_ROUTED)]} {
        foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V9 Pad} {
            gui::set_display_controls "Layers/$layer" visible false
        }
        gui::set_display_controls "Nets/Power" visible true
        gui::set_display_controls "Nets/Ground" visible true
        gui::set_display_controls "Shape Types/*" visible true
        gui::set_display_controls "Instances/Physical/*" visible false
    } else {
        foreach layer {M1 M2 M8 M9} {
            gui::set_display_controls "Layers/$layer" visible false
        }
        gui::set_display_controls "Misc/Instances/Blockages" visible true
        gui::set_display_controls "Heat Maps/Placement Density" visible true
    }
    if {[info exists ::env(FLOW_PICTURE_AREA)]} {
        save_image -area $::env(FLOW_PICTURE_AREA) -width 1000 $::env(FLOW_PICTURE)
    } else {
        save_image -width 1000 $::env(FLOW_PICTURE)
    }
}

gui::show draw_picture false
