# ---------------------------------------------------------------------------
# model_check.tcl : block timing model against its extracted netlist
# ---------------------------------------------------------------------------

set start_time [clock seconds]
set side       $::env(MODEL_SIDE)
set level      $::env(MODEL_LEVEL)
set mode       $::env(MODEL_MODE)
set corner     $::env(MODEL_CORNER)
set reports    $::env(MODEL_REPORTS)
set session    ${level}_${mode}_$corner
set table      $reports/${session}_extracted.tsv
set failures   {}

file mkdir $reports

proc figure {name value} {
    puts [format "FIGURE %-44s %s" $name $value]
}

proc fail {message} {
    lappend ::failures $message
    puts "MODEL ERROR $message"
}

proc verdict {} {
    set seconds [expr {[clock seconds] - $::start_time}]
    if {[llength $::failures]} {
        puts "MODEL $::session $::side FAIL after $seconds s: [join $::failures {; }]"
        exit 1
    }
    puts "MODEL $::session $::side PASS after $seconds s"
    exit 0
}

# A time is "none" where no constrained path reaches the port
proc time_or_none {value} {
    if {$value eq "" || abs($value) > 1e6} {
        return none
    }
    return [format %.4f $value]
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
set liberty $::env(MODEL_LIBERTY)
set netlist $::env(MODEL_NETLIST)
set sdc     $::env(MODEL_SDC)
set inputs  [list {*}$liberty $netlist $sdc]
if {$side eq "extracted"} {
    file delete $table
    set spef $::env(MODEL_SPEF)
    lappend inputs $spef
} else {
    set view $::env(MODEL_VIEW)
    lappend inputs $view $table
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
if {[llength $failures]} {
    verdict
}

foreach lib $liberty {
    read_liberty $lib
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# The extracted side times the routed netlist. The model side times one
# instance of the model in a wrapper with the block's own ports, written
# from the netlist's port declarations.
if {$side eq "extracted"} {
    read_verilog $netlist
    link_design $level
    read_spef $spef
} else {
    read_liberty $view
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    set start [string first "module $level (" $text]
    set header_end [string first ");" $text $start]
    if {$start < 0 || $header_end < 0} {
        fail "no module $level in $netlist"
        verdict
    }
    set ports [string range $text [expr {$start + [string length "module $level ("]}] [expr {$header_end - 1}]]
    set declarations {}
    foreach line [split [string range $text [expr {$header_end + 2}] end] \n] {
        if {[regexp {^\s*(input|output|inout)\s} $line]} {
            lappend declarations $line
        } elseif {[string trim $line] ne ""} {
            break
        }
    }
    set declarations [join $declarations \n]
    set ports [string map {"\n" "" " " ""} $ports]
    set connections [join [lmap port [split $ports ,] { format ".%s(%s)" $port $port }] ",\n    "]
    set wrapper $reports/${session}_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module ${level}_model ($ports);\n$declarations\n  $level u_model (\n    $connections);\nendmodule"
    close $channel
    read_verilog $wrapper
    link_design ${level}_model
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Both sides read the mode's SDC as before the tree, so every port delay
# counts from the ideal clock edge at the clock pin, where the model's arcs
# start. Clocks are then propagated through the tree or the model's clock
# tree arcs.
#
# The model was written without the port drivers, and the level that
# places the block drives its pins. With MODEL_DRIVERS at 0 both sides
# leave the SDC's drivers out, which compares the model where it was made;
# at 1 both keep them, and the model's lumped pin loads then count too.
if {$::env(MODEL_DRIVERS)} {
    read_sdc $sdc
} else {
    set source_sdc [open $sdc]
    set probe_sdc  [open $reports/${session}_${side}.sdc w]
    foreach line [split [read $source_sdc] \n] {
        if {![regexp {^\s*set_driving_cell\s} $line]} {
            puts $probe_sdc $line
        }
    }
    close $source_sdc
    close $probe_sdc
    read_sdc $reports/${session}_${side}.sdc
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Port figures
# ---------------------------------------------------------------------------
# Inputs: setup and hold slack with the SDC's port delays. Outputs: latest
# and earliest arrival, which is the clock-to-output.
set clocks [lmap clock [all_clocks] { get_full_name $clock }]
set rows {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks} continue
    if {[get_property $port direction] eq "input"} {
        set setup [time_or_none [get_property $port slack_max]]
        set hold  [time_or_none [get_property $port slack_min]]
        lappend rows [list $name setup_slack $setup] [list $name hold_slack $hold]
    } else {
        set late  [time_or_none [tcl::mathfunc::max [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]]]
        set early [time_or_none [tcl::mathfunc::min [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]]]
        lappend rows [list $name clock_to_output_max $late] [list $name clock_to_output_min $early]
    }
}

# ---------------------------------------------------------------------------
# Clock insertion
# ---------------------------------------------------------------------------
# Without derates, since the model's clock tree arcs carry none. Both sides
# give the earliest and latest clock arrival of the latency report, which
# counts a block's own clock tree arcs; the extracted side also gives the
# earliest, mean and latest arrival at its own registers, the mean midway
# between early and late.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

proc latency_range {clock} {
    with_output_to_variable text { report_clock_latency -include_internal_latency -clock $clock -digits 4 }
    set section [lindex [regexp -inline {rise -> rise\n(.*?)\n\n} $text] 1]
    set values [regexp -all -inline -line {^\s*([-0-9.]+)\s+network latency \S+} $section]
    if {[llength $values] != 4} {
        return {}
    }
    return [list [format %.4f [lindex $values 1]] [format %.4f [lindex $values 3]]]
}

foreach clock $clocks {
    set range [latency_range $clock]
    if {![llength $range]} {
        fail "no clock latency of $clock in the latency report"
        continue
    }
    set insertion($clock) $range
    lappend rows [list $clock insertion_min [lindex $range 0]] [list $clock insertion_max [lindex $range 1]]

    if {$side eq "model"} continue
    set early {}
    set late  {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set min [get_property $pin arrival_min_rise]
        set max [get_property $pin arrival_max_rise]
        if {[time_or_none $min] eq "none" || [time_or_none $max] eq "none"} continue
        lappend early $min
        lappend late  $max
    }
    if {![llength $early]} {
        fail "no register of $clock"
        continue
    }
    set sum 0.0
    foreach min $early max $late {
        set sum [expr {$sum + ($min + $max) / 2.0}]
    }
    lappend rows [list $clock register_min  [format %.4f [tcl::mathfunc::min {*}$early]]]
    lappend rows [list $clock register_mean [format %.4f [expr {$sum / [llength $early]}]]]
    lappend rows [list $clock register_max  [format %.4f [tcl::mathfunc::max {*}$late]]]
    figure model_${session}_${clock}_registers [llength $early]
}

if {$side eq "extracted"} {
    set channel [open $table w]
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel
    figure model_${session}_rows [llength $rows]
    verdict
}

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
# A difference is the model's figure less the extracted one. A path that
# only one side times is a failure.
set port_margin  $::env(MODEL_PORT_MARGIN_NS)
set clock_margin $::env(MODEL_CLOCK_MARGIN_NS)

set channel [open $table]
foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] name kind value
    set extracted($name,$kind) $value
}
close $channel

set compared 0
set differences {}
set unmodelled $::env(MODEL_UNMODELLED)
foreach row $rows {
    lassign $row name kind value
    if {"$level/$name" in $unmodelled} {
        if {[info exists extracted($name,$kind)] && $value ne "none" && $extracted($name,$kind) ne "none"} {
            figure model_${session}_${name}_${kind}_unmodelled_ns "[format %+.4f [expr {$value - $extracted($name,$kind)}]] (not judged)"
        }
        continue
    }
    if {![info exists extracted($name,$kind)]} {
        fail "$name $kind missing on the extracted side"
        continue
    }
    set other $extracted($name,$kind)
    if {$value eq "none" && $other eq "none"} continue
    if {$value eq "none" || $other eq "none"} {
        fail "$name $kind timed on one side only (model $value, extracted $other)"
        continue
    }
    incr compared
    lappend differences [list $kind $name $value $other [expr {$value - $other}]]
}

set report $reports/${session}_differences.txt
set channel [open $report w]
puts $channel [format "%-20s %-28s %10s %10s %10s" check port model extracted difference]
foreach kind {setup_slack hold_slack clock_to_output_max clock_to_output_min insertion_min insertion_max} {
    set margin [expr {[string match insertion_* $kind] ? $clock_margin : $port_margin}]
    set rows_of_kind [lsearch -all -inline -index 0 $differences $kind]
    set ranked [lsort -decreasing -command {apply {{a b} {
        set x [expr {abs([lindex $a 4])}]
        set y [expr {abs([lindex $b 4])}]
        expr {$x < $y ? -1 : ($x > $y ? 1 : 0)}
    }}} $rows_of_kind]
    if {![llength $ranked]} {
        figure model_${session}_${kind}_largest_ns none
        continue
    }
    set worst [lindex $ranked 0]
    figure model_${session}_${kind}_largest_ns "[format %+.4f [lindex $worst 4]] at [lindex $worst 1] ([llength $ranked] compared)"
    foreach entry [lrange $ranked 0 4] {
        lassign $entry kind_name name value other difference
        puts $channel [format "%-20s %-28s %10.4f %10.4f %+10.4f" $kind $name $value $other $difference]
    }
    set over 0
    foreach entry $ranked {
        if {abs([lindex $entry 4]) > $margin} {
            incr over
        }
    }
    if {$over} {
        fail "$over $kind differences over the margin of $margin ns, the largest [format %+.4f [lindex $worst 4]] ns at [lindex $worst 1]"
    }
}
close $channel

# The registers' arrival, which the top's tree balances to, beside the model
foreach clock $clocks {
    if {[info exists extracted($clock,register_mean)]} {
        figure model_${session}_${clock}_registers_min_mean_max_ns \
            "$extracted($clock,register_min) $extracted($clock,register_mean) $extracted($clock,register_max)"
    }
    if {[info exists insertion($clock)]} {
        figure model_${session}_${clock}_model_min_max_ns [join $insertion($clock) " "]
    }
}
figure model_${session}_compared $compared
verdict
