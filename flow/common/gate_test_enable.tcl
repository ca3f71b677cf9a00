# ---------------------------------------------------------------------------
# gate_test_enable.tcl : join inferred clock gates to test_mode
# ---------------------------------------------------------------------------

# Synthesis leaves the test enable of each gate it inferred on a tie cell.
# Those pins join test_mode, which holds every gate open in shift; the
# gates of the RTL's own wrapper keep their net. A tie cell left without a
# load is removed.
set block     [ord::get_db_block]
set test_port [$block findBTerm test_mode]
if {$test_port eq "NULL"} {
    utl::error FLW 41 "no test_mode port in [$block getName]"
}
set test_mode [$test_port getNet]

set joined 0
set ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow(clock_gate)} continue

    set pin [$inst findITerm SCE]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 42 "clock gate [$inst getName] has an open test enable"
    }

    set tied 0
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        if {[string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
            lappend ties [$driver getInst]
        }
    }
    if {!$tied} continue

    $pin disconnect
    $pin connect $test_mode
    incr joined
}

set removed 0
foreach tie [lsort -unique $ties] {
    set net [[lindex [$tie getITerms] 0] getNet]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
    }
}

figure clock_gates_joined $joined
figure gate_ties_removed  $removed
