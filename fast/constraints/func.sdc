# ============================================================================
# func.sdc
# Functional mode constraints of the 1.2 GHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set scan_level   0
set clk_period   833
set ring_period  5000

# ----------------------------------------------------------------------------
# Port budgets (ps) against the mean clock arrival
# ----------------------------------------------------------------------------

# The interface budgets are the neighbours' clock-to-output and the wires
# across the die, so they stay in ps as in the 1.06 GHz block. The scan
# ports are timed to their chain's clock at half its period.
set budgets {
    clk       377   {seed_*}
    clk       424   {cur_*}
    clk       519   {fill_*}
    clk       472   {res_*}
    clk       417   {scan_en scan_mode scan_in* scan_out*}
    ring_clk  2000  {ring_in_* ring_out_*}
    ring_clk  2500  {scan_ring_*}
}

source [file join [file dirname [info script]] ../../constraints/common.sdc]
