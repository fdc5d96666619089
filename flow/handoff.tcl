# ============================================================================
# handoff.tcl
# Abstract and timing view of one corner
# ============================================================================

source [file dirname [info script]]/settings.tcl
set backend_dir $::env(BACKEND_BUILD)
set corner      $::env(HANDOFF_CORNER)
set out_dir     $::env(HANDOFF_DIR)
set_thread_count $threads

# One corner a session, since a session with several corners loaded writes
# the slow clock-to-output into the fast view.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach vt {L R SL} {
    foreach group [list \
            AO_${vt}VT_${corner}_nldm_211120.lib.gz \
            INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
            OA_${vt}VT_${corner}_nldm_211120.lib.gz \
            SEQ_${vt}VT_${corner}_nldm_220123.lib \
            SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$group
    }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_db $backend_dir/8_final.odb

set ::clock_tree_built 1
set ::handoff_views 1
read_sdc $sdc_file
read_spef $backend_dir/nowra_ime.spef

# Views
write_timing_model -library_name nowra_ime_$corner $out_dir/nowra_ime_$corner.lib
if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/nowra_ime.lef
}
