# ---------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ---------------------------------------------------------------------------

set top     $::env(SYNTH_TOP)
set output  $::env(SYNTH_OUTPUT)
set report  $::env(SYNTH_REPORT)

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The standard cells come first because the first library sets the time unit;
# macro and partition views follow, slow corner only.
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# Registers keep their names and polarity so that the equivalence check and
# the sign-off register checks pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
# Registers that hold through an enable multiplexer get a latch-based gate.
# The gate's test enable is left on a tie here and joined to test_mode by
# the floorplan stage, ahead of scan.
if {$::env(SYNTH_CLOCK_GATE) ne ""} {
    set gating {}
    if {$::env(SYNTH_CLOCK_GATE_EXCEPT) ne ""} {
        lappend gating -except $::env(SYNTH_CLOCK_GATE_EXCEPT)
    }
    set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) \
        -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS) -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS) \
        -not_behind_gates {*}$gating
}

# ---------------------------------------------------------------------------
# Build and report
# ---------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

write_netlist -flat $output
write_hints $::env(SYNTH_HINTS)

report_results               > $report
report_cell_usage -flat     >> $report
report_design_area          >> $report
report_checks -path_count 5 >> $report
