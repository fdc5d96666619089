# ============================================================================
# cts_corners.tcl
# Slow and fast corners for the stages after placement
# ============================================================================

# Each stage after placement times the slow and the fast corner together.
# The SRAM has a typical view only, so that view serves both corners; the
# SDC derates it.
set corner_libraries {slow SS fast FF}
set tree_layers      M5-M7

proc load_corner_libraries {} {
    define_corners {*}[dict keys $::corner_libraries]
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    read_lef $::macro_lef
    dict for {corner tag} $::corner_libraries {
        foreach vt {L R SL} {
            foreach group [list \
                    AO_${vt}VT_${tag}_nldm_211120.lib.gz \
                    INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                    OA_${vt}VT_${tag}_nldm_211120.lib.gz \
                    SEQ_${vt}VT_${tag}_nldm_220123.lib \
                    SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
                read_liberty -corner $corner $::lib_dir/asap7sc7p5t_$group
            }
        }
        read_liberty -corner $corner $::lib_dir/fakeram7_64x256.lib
    }
}

# Loads a stage and its constraints. The SDC holds the port budgets against
# the mean clock arrival, so it is read again once a tree stands.
proc load_backend_stage {odb} {
    load_corner_libraries
    read_db $odb
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::tree_layers
}

# Slew and load repair. The scan enable and mode nets are constant under case
# analysis, which hides their slews from the repair, yet the sign-off holds
# them to the limits too, so the case analysis is lifted for this step. Slews
# keep a fifth in hand, since the sign-off's extraction has read slow edges
# on long nets up to 10% slower than these estimates.
proc repair_electrical {} {
    set held [get_ports {scan_en scan_mode}]
    unset_case_analysis $held
    repair_design -slew_margin 20 -cap_margin 10
    set_case_analysis [expr {[info exists ::scan_level] ? $::scan_level : 0}] $held
}

proc save_backend_stage {name} {
    write_db $::backend_dir/$name.odb
    write_def $::backend_dir/$name.def
}
