# ============================================================================
# route_picture.tcl
# Routing congestion heat map of a placed layout
# ============================================================================

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(BACKEND_PICTURE_DEF)

# The global route is run again here, with the stage's layers and capacity
# reduction, since the picture is drawn from the router's own grid.
set_routing_layers -signal $signal_layers -clock M5-M7
set_global_routing_layer_adjustment $signal_layers $gr_adjustment
global_route -allow_congestion

proc draw_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    save_image -width 1200 $::env(BACKEND_PICTURE)
}

gui::show draw_picture false
