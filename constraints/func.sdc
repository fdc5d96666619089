# ============================================================================
# func.sdc
# Functional mode constraints of nowra_ime
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set scan_level   0
set clk_period   943
set ring_period  5000

# ----------------------------------------------------------------------------
# Port budgets (ps) against the mean clock arrival
# ----------------------------------------------------------------------------

# The scan ports carry no test data in this mode, but the last flop of each
# chain still drives its output. They are timed to their chain's clock at
# half its period, so that no port is left without a delay.
set budgets {
    clk       377   {seed_*}
    clk       424   {cur_*}
    clk       519   {fill_*}
    clk       472   {res_*}
    clk       472   {scan_en scan_mode scan_in* scan_out*}
    ring_clk  2000  {ring_in_* ring_out_*}
    ring_clk  2500  {scan_ring_*}
}

source [file join [file dirname [info script]] common.sdc]
