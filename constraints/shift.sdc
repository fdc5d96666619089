# ============================================================================
# shift.sdc
# Scan shift mode constraints of nowra_ime
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set scan_level   1
set clk_period   10000
set ring_period  10000

# ----------------------------------------------------------------------------
# Port budgets (ps) against the mean clock arrival
# ----------------------------------------------------------------------------

set budgets {
    clk       4000  {seed_* cur_* fill_* res_* scan_en scan_mode scan_in* scan_out*}
    ring_clk  4000  {ring_in_* ring_out_* scan_ring_*}
}

source [file join [file dirname [info script]] common.sdc]
