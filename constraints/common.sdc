# ============================================================================
# common.sdc
# Clocks, environment and exceptions of every mode
# ============================================================================

# The mode file sets scan_level, clk_period, ring_period and budgets.
# Times are in ps and capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Timing after the clock tree is built follows the real tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en and scan_mode are static within a mode: both 0 in func and both 1
# in shift (the specification, section 2.2).
set_case_analysis $scan_level [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

# The timing views written for hand-off leave the driver out, because a view
# would otherwise count the driving cell into every arc of its ports.
if {![info exists ::handoff_views] || !$::handoff_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so its delays take twice the margin.
# Its setup and hold checks take the same 10% in both directions, since a
# check derate does not follow from the delay derate and the early factor is
# the one that a hold check reads.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set outside [dict create \
    clk      [at_mean_arrival clk] \
    ring_clk [at_mean_arrival ring_clk]]

foreach {clock delay ports} $budgets {
    set reference [dict get $outside $clock]
    set inputs    [get_ports -filter "direction == input"  $ports]
    set outputs   [get_ports -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $delay $inputs
        set_input_delay {*}$reference -min 0      $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $delay $outputs
        set_output_delay {*}$reference -min 0      $outputs
    }
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The resets get an arrival at the clock edge only so that no input is left
# without one. The bounds below replace it on every path. It is given against
# the clock alone, with no reference pin, because a reference pin would add
# the tree's latency to the reset-to-ready bounds once the tree is built.
set_input_delay -clock clk      0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# rst_n and ring_rst_n are asynchronous. Each reaches the asynchronous pins
# of its reset synchronizer and, in shift, the whole domain through the scan
# bypass. Both are bounded to one period of their own clock, and their hold
# and removal checks are dropped because the synchronizer, not the port,
# times the release.
set_max_delay -ignore_clock_latency $clk_period  -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# A reset forces the ready and valid outputs of its domain low through the
# synchronizer's asynchronous clear, and the specification, section 2.3, gives
# them two periods of their clock to fall, counting the outside delay. The
# neighbours on that clock are reset by the same input, so no transfer can
# start meanwhile, and the path from the south pin to the north edge does not
# have to fit in one period less the port budget.
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] \
    -from [get_ports rst_n] \
    -to   [get_ports {seed_ready fill_ready cur_ready res_valid}]
set_max_delay -ignore_clock_latency [expr {2 * $ring_period}] \
    -from [get_ports ring_rst_n] \
    -to   [get_ports {ring_in_ready ring_out_valid}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# clk and ring_clk are asynchronous. Only held words cross, qualified by a
# toggle through a two-flop synchronizer, and a word is copied only after it
# has been stable for two cycles of the receiving clock (the specification,
# section 7.3). Every path between the clocks is therefore bounded to one
# period of the receiving clock, and has no hold check.
set_max_delay -ignore_clock_latency $ring_period \
    -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $clk_period \
    -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
