# ---------------------------------------------------------------------------
# handoff_parasitics.tcl : extraction read at the sign-off corners
# ---------------------------------------------------------------------------

# Sign-off and the hand-off views read the extraction with its capacitance
# 12% up at the slow corner and 12% down at the fast one.
proc read_handoff_scaled {spef} {
    global flow
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled $flow(results)/$flow(stage)_handoff_$corner.spef
        set input  [open $spef]
        set output [open $scaled w]
        set found 0
        while {[gets $input line] >= 0} {
            if {!$found && [regexp {^\*C_UNIT\s} $line]} {
                if {![regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
                    error "read_handoff_scaled: unexpected unit line '$line' in $spef"
                }
                set line "*C_UNIT $scale PF"
                set found 1
            }
            puts $output $line
        }
        close $input
        close $output
        if {!$found} {
            error "read_handoff_scaled: no capacitance unit in $spef"
        }
        read_spef -corner $corner $scaled
        file delete $scaled
    }
}
