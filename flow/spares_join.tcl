# ============================================================================
# spares_join.tcl
# Routed layout from the spliced DEF
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $eco_dir/7_route.def
write_db $eco_dir/7_route.odb
