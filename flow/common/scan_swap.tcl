# ---------------------------------------------------------------------------
# scan_swap.tcl : replace plain flops by their scan twins
# ---------------------------------------------------------------------------

# Each plain flop becomes the scan flop with the same drive and outputs. The
# scan enable joins the level's scan_en net now; the scan data pins stay open
# until the chains are stitched by placement.
array set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![info exists scan_twin($plain)]} continue

    set name [$inst getName]
    set excluded 0
    foreach pattern $flow(scan_exclude) {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} {
        incr kept
        continue
    }

    $inst rename ${name}_plain
    set scan [odb::dbInst_create $block [$db findMaster $scan_twin($plain)] $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

figure scan_flops  $swapped
figure plain_flops $kept
