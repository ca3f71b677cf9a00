# ---------------------------------------------------------------------------
# scan_stitch.tcl : chains by placement, one clock domain each
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Scan flops by clock domain
# ---------------------------------------------------------------------------
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    set clock [join [lsort [lmap c $clocks { get_name $c }]] +]
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ---------------------------------------------------------------------------
# Chains of each domain
# ---------------------------------------------------------------------------
# A level may give each clock its chains as scan port indices; else chains
# are shared out by flop count, at least one a domain, and take the scan
# ports from the top of the edge down.
if {[info exists flow(scan_domains)] && [dict size $flow(scan_domains)]} {
    set chain_ports $flow(scan_domains)
} else {
    set heights {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
        set box [$bterm getBBox]
        lappend heights [list $index [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set free_ports [lmap entry [lsort -real -decreasing -index 1 $heights] { lindex $entry 0 }]

    set total 0
    dict for {clock flops} $domains { incr total [llength $flops] }
    set chains_left $flow(scan_chains)
    set domains_left [dict size $domains]
    set chain_ports {}
    foreach clock [lsort [dict keys $domains]] {
        set count [llength [dict get $domains $clock]]
        set chains [expr {max(1, min($chains_left - $domains_left + 1, round($flow(scan_chains) * $count / double($total))))}]
        if {$domains_left == 1} { set chains $chains_left }
        dict set chain_ports $clock [lrange $free_ports 0 [expr {$chains - 1}]]
        set free_ports [lrange $free_ports $chains end]
        incr chains_left -$chains
        incr domains_left -1
    }
}

proc port_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# The tie cells and buffers that held a scan output low go once unloaded
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} return
    set iterms [$net getITerms]
    if {[llength $iterms] > 1} return
    if {[llength $iterms] == 1 && ![[lindex $iterms 0] isOutputSignal]} return
    set inputs {}
    foreach iterm $iterms {
        set driver [$iterm getInst]
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unloaded $input
    }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
# Each chain takes a band of rows and runs through it in strips, turning at
# each end, with an even number of strips so that it starts and ends on the
# side of its ports.
set chain 0
set strip_height 7.56
foreach clock [lsort [dict keys $domains]] {
    set flops [lsort -real -decreasing -index 2 [dict get $domains $clock]]
    set indices [dict get $chain_ports $clock]
    set chains [llength $indices]
    set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]

    for {set band 0} {$band < $chains} {incr band} {
        set members [lrange $flops [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]]
        set top    [lindex $members 0 2]
        set bottom [lindex $members end 2]
        set strips [expr {max(2, 2 * int(round(($top - $bottom) / (2 * $strip_height))))}]
        set height [expr {($top - $bottom) / $strips + 1e-6}]

        set order {}
        foreach member $members {
            lassign $member inst x y
            set strip [expr {min($strips - 1, int(($top - $y) / $height))}]
            set key [expr {$strip % 2 == 0 ? -$x : $x}]
            lappend order [list $inst $strip $key]
        }
        set order [lsort -real -index 2 $order]
        set order [lsort -integer -index 1 $order]

        set index     [lindex $indices $band]
        set bterm_in  [$block findBTerm "scan_in\[$index\]"]
        set bterm_out [$block findBTerm "scan_out\[$index\]"]
        set net [port_net $bterm_in]
        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SCD] connect $net
            set net [output_net $inst]
        }

        # The chain's last flop drives the port in place of its tie cell
        set tied [$bterm_out getNet]
        $bterm_out disconnect
        $bterm_out connect $net
        if {$tied ne "NULL"} {
            remove_unloaded $tied
        }

        figure [$bterm_in getName]_flops [llength $order]
        figure [$bterm_in getName]_clock $clock
        incr chain
    }
}
figure scan_chains $chain
