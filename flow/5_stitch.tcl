# ============================================================================
# 5_stitch.tcl
# Scan chains stitched by location after global placement
# ============================================================================

source [file dirname [info script]]/settings.tcl
set_thread_count $threads

load_stage 4_gplace
set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

# Follow a pin back through buffers, inverters and clock gates to its port;
# the result is the port and the number of inversions on the way.
proc trace_port {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [list [[lindex $bterms 0] getName] $inversions] }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *INV* $master]} { incr inversions }
        set next NULL
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { set next $input; break }
        }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return {"" 0}
}

set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [lindex [trace_port [$inst findITerm CLK]] 0]
    if {![dict exists $flops $clock]} {
        flow_error "scan flop [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst [microns $x] [microns $y]]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A chain runs up the west half of its strip and back down the east half, in
# bands of a few rows that are crossed alternately east and west, so that it
# starts and ends near its pins on the south edge.
set band_height [expr {8 * $row_height}]

proc serpentine {members up} {
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set band [expr {int($y / $::band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $member]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
    if {!$up} { set ordered [lreverse $ordered] }
    return $ordered
}

proc order_strip {members} {
    set sorted [lsort -real -index 1 $members]
    set half [expr {[llength $sorted] / 2}]
    concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] \
           [serpentine [lrange $sorted $half end] 0]
}

# A chain never ends on the first stage of a synchronizer: the last such flop
# trades places with the nearest earlier flop that is not one.
proc fix_tail {chain} {
    set last [expr {[llength $chain] - 1}]
    if {![regexp $::sync_first_stage [[lindex $chain $last 0] getName]]} { return $chain }
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        if {![regexp $::sync_first_stage [[lindex $chain $index 0] getName]]} {
            set tail [lindex $chain $last]
            set chain [lreplace $chain $last $last [lindex $chain $index]]
            return [lreplace $chain $index $index $tail]
        }
    }
    flow_error "a chain holds only synchronizer first stages"
}

set core_flops [lsort -real -index 1 [dict get $flops clk]]
set total [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    lappend chains [fix_tail [order_strip [lrange $core_flops $first $last]]]
}
lappend chains [fix_tail [order_strip [dict get $flops ring_clk]]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $port]
        $bterm connect $net
    }
    return $net
}

# The RTL ties each scan output low, through a port buffer or straight from a
# tie cell. A port buffer takes the last flop's output in place of the
# constant. Otherwise the port leaves the tie net for a new buffer. Either
# way the port load stays off the flop's own net, and a tie cell left driving
# nothing is removed.
proc drop_if_unloaded {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
    }
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $net
}

proc drive_port {port from_iterm} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set source [net_of $from_iterm ${port}_chain]
    set net [$bterm getNet]
    set driver ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
    }
    if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $source
        if {$old ne "NULL"} { drop_if_unloaded $old }
        return
    }
    if {$net ne "NULL"} {
        $bterm disconnect
        drop_if_unloaded $net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${port}_chain_buffer]
    lassign [[$from_iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set net [odb::dbNet_create $block ${port}_chain]
    [$buffer findITerm Y] connect $net
    $bterm connect $net
}

set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend ports [list scan_in\[$chain\] scan_out\[$chain\]]
}
lappend ports {scan_ring_in scan_ring_out}

set stitched [dict create]
set report [open $build_dir/reports/5_stitch_chains.rpt w]
foreach chain $chains pair $ports {
    lassign $pair in_port out_port
    if {[llength $chain] > $scan_max_flops} {
        flow_error "chain $in_port holds [llength $chain] flops, over $scan_max_flops"
    }
    set previous [port_net $in_port]
    foreach member $chain {
        set inst [lindex $member 0]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        dict set stitched [$inst getName] 1
        set previous [net_of [$inst findITerm QN] [$inst getName]_chain]
    }
    drive_port $out_port [[lindex $chain end 0] findITerm QN]
    puts $report [format "%-16s %-16s %4d flops  first %s  last %s" $in_port $out_port [llength $chain] \
        [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
}
close $report

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [trace_port [$inst findITerm SE]] port inversions
    if {$port ne "scan_en" || $inversions % 2} {
        flow_error "scan flop [$inst getName] has SE off scan_en"
    }
    if {![dict exists $stitched [$inst getName]]} {
        flow_error "scan flop [$inst getName] is in no chain"
    }
}

puts "stitch: [llength $chains] chains, [llength $core_flops] flops on clk, [llength [dict get $flops ring_clk]] on ring_clk"
puts -nonewline [read [open $build_dir/reports/5_stitch_chains.rpt]]

connect_supplies
save_stage 5_stitch
write_verilog $build_dir/5_stitch.v
