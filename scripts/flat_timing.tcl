# ---------------------------------------------------------------------------
# flat_timing.tcl : flat timing of the top and its lanes
# ---------------------------------------------------------------------------

set start_time [clock seconds]
set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set session    ${mode}_${corner}
set reports    $::env(FLAT_REPORTS)
set failures   {}
set misses     0

file mkdir $reports

proc figure {name value} {
    puts [format "FIGURE %-40s %s" $name $value]
}

proc fail {message} {
    lappend ::failures $message
    puts "FLAT ERROR $message"
}

# A negative slack or budget margin, one line each, so that a miss that
# signoff/pending lists can be told from any other
proc miss {kind object value} {
    incr ::misses
    puts [format "MISS %s %s %.3f" $kind $object $value]
}

proc print_paths {title path_ends} {
    puts $title
    foreach path_end $path_ends {
        puts [format "  %8.3f  %s -> %s" [get_property $path_end slack] \
                  [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
}

proc verdict {} {
    set seconds [expr {[clock seconds] - $::start_time}]
    if {[llength $::failures] || $::misses} {
        set reasons $::failures
        if {$::misses} {
            lappend reasons "$::misses misses"
        }
        puts "FLAT $::session FAIL after $seconds s$::verdict_note: [join $reasons {; }]"
        exit 1
    }
    puts "FLAT $::session PASS after $seconds s$::verdict_note"
}

# A placement estimate of the top's wires is a development stand-in and is
# named in the verdict, so that it is never taken for an extracted result.
set top_parasitics [expr {[info exists ::env(FLAT_TOP_PARASITICS)] ? $::env(FLAT_TOP_PARASITICS) : "extracted"}]
set verdict_note   [expr {$top_parasitics eq "extracted" ? "" : " (top wires estimated from $top_parasitics, not extracted)"}]
if {$top_parasitics ne "extracted"} {
    puts "FLAT WARNING top parasitics are estimated from $top_parasitics: development figures only"
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
set liberty      $::env(FLAT_LIBERTY)
set sdc          $::env(FLAT_SDC)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set lane_spef    $::env(FLAT_LANE_SPEF)
set lane_paths   $::env(FLAT_LANE_PATHS)

# The lanes are timed by their netlist and SPEF, or by their timing model as
# the top's sign-off takes them, which is then named in the verdict.
set lane_view [expr {[info exists ::env(FLAT_LANE_VIEW)] ? $::env(FLAT_LANE_VIEW) : "netlist"}]
if {$lane_view eq "model"} {
    set lane_inputs {}
    append verdict_note " (lanes by their timing model)"
} else {
    set lane_inputs [list $lane_netlist $lane_spef]
}

foreach file [list {*}$liberty $sdc $top_netlist $top_spef {*}$lane_inputs] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
if {[llength $failures]} {
    verdict
}

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------
foreach lib $liberty {
    read_liberty $lib
}

# The lane's netlist brings module lk_lane, which the top instantiates four
# times. Linking keeps the hierarchy, so that each lane's SPEF lands on its
# own instance and the lane ports stay as pins of the path.
if {$lane_view ne "model"} {
    read_verilog $lane_netlist
}
read_verilog $top_netlist
if {![link_design -hier -no_black_boxes lk_tracker]} {
    fail "link_design left cells without a Liberty model or a module"
    verdict
}

set lanes [get_cells -filter "ref_name == lk_lane" *]
set lane_names [lsort [lmap lane $lanes { get_full_name $lane }]]
figure flat_${session}_lanes [llength $lane_names]
if {[llength $lane_names] == 0} {
    fail "no instance of lk_lane in $top_netlist"
}
foreach lane $lanes {
    if {$lane_view eq "model"} continue
    set leaves [llength [get_cells -quiet [get_full_name $lane]/*]]
    if {$leaves == 0} {
        fail "[get_full_name $lane] holds no cells"
    }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
if {[catch {read_spef $top_spef} message]} {
    fail "top SPEF $top_spef not read ($message)"
}
if {$lane_view ne "model"} {
    foreach path $lane_paths {
        if {[catch {read_spef -path $path $lane_spef} message]} {
            fail "lane SPEF not read for $path ($message)"
        }
    }
    foreach name $lane_names {
        if {$name ni $lane_paths} {
            fail "lane $name got no SPEF"
        }
    }
}

# Drivers with no parasitics, or with parasitics on part of their net. A
# driver whose net reaches nothing else has no wire to extract and is left
# out of the count.
proc driven_loads {name} {
    set object [get_ports -quiet $name]
    if {![llength $object]} {
        set object [get_pins -quiet $name]
    }
    if {![llength $object]} {
        return 1
    }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net]} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}
}

set annotation_report $reports/${session}_unannotated.txt
report_parasitic_annotation -report_unannotated > $annotation_report
set channel [open $annotation_report]
set section ""
set annotated_count(unannotated) -1
set annotated_count(partial)     -1
set lacking(unannotated) {}
set lacking(partial)     {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section unannotated
        set annotated_count($section) $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
        set annotated_count($section) $count
    } elseif {$section ne "" && [string trim $line] ne "" && [driven_loads [string trim $line]] > 0} {
        lappend lacking($section) [string trim $line]
    }
}
close $channel

set allowed $::env(FLAT_UNANNOTATED_MAX)
set lacking_count [expr {[llength $lacking(unannotated)] + [llength $lacking(partial)]}]
figure flat_${session}_unannotated_drivers [llength $lacking(unannotated)]
figure flat_${session}_partial_drivers     [llength $lacking(partial)]
if {$annotated_count(unannotated) < 0 || $annotated_count(partial) < 0} {
    fail "parasitic annotation report unreadable"
} elseif {$lacking_count > $allowed} {
    fail "$lacking_count drivers with loads lack parasitics (at most $allowed allowed), listed in $annotation_report"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The clock trees of both levels are built, so the port budgets follow the
# registers' mean clock arrival, as in the routed stages of each level.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Setup is signed off at the slow corner only, hold at both corners
set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]
set near_ns [expr {[info exists ::env(FLAT_NEAR_NS)] ? $::env(FLAT_NEAR_NS) : 0.1}]
set gate_cell [expr {[info exists ::env(FLAT_GATE_CELL)] ? $::env(FLAT_GATE_CELL) : "sg13g2_slgcp_1"}]
set lane_pins [get_pins -of_objects $lanes]

foreach check $checks {
    set side   [expr {$check eq "setup" ? "max" : "min"}]
    set prefix flat_${session}_${check}
    set report $reports/${prefix}.txt

    set worst   [worst_slack -$side]
    set total   [total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    figure ${prefix}_wns_ns               [format %.3f $worst]
    figure ${prefix}_tns_ns               [format %.3f $total]
    figure ${prefix}_failing_endpoints    $failing
    if {$worst < 0} {
        puts "FLAT $check slack [format %.3f $worst] ns at $failing endpoints"
        foreach path_end [find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 100000 \
                              -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
            set slack [get_property $path_end slack]
            if {$slack < 0} {
                miss $check [get_full_name [get_property $path_end endpoint]] $slack
            }
        }
    }

    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 3 > $report

    # Paths across a lane boundary, in either direction
    set crossing [lrange [find_timing_paths -path_delay $side -through $lane_pins -group_path_count 10 \
                              -endpoint_path_count 1 -sort_by_slack] 0 9]
    if {[llength $crossing]} {
        figure ${prefix}_lane_boundary_wns_ns [format %.3f [get_property [lindex $crossing 0] slack]]
    } else {
        fail "no timed path crosses a lane boundary for $check"
    }
    print_paths "Worst $check paths across a lane boundary ($session)" $crossing
    set channel [open $report a]
    puts $channel "\nWorst $check paths across a lane boundary"
    close $channel
    report_checks -path_delay $side -through $lane_pins -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 3 >> $report

    # Boundary slack of each lane by direction
    foreach lane $lanes {
        set name [get_full_name $lane]
        foreach direction {input output} {
            set pins  [get_pins -of_objects $lane -filter "direction == $direction"]
            set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
            set value [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "missing"}]
            figure ${prefix}_${name}_${direction}_wns_ns $value
        }
    }

    # Clock gate enables at both levels, each against its gate's own clock
    set gate_pins {}
    foreach gate [get_cells -hierarchical -quiet -filter "ref_name == $gate_cell"] {
        lappend gate_pins [get_pins [get_full_name $gate]/GATE]
    }
    if {![llength $gate_pins]} {
        fail "no $gate_cell enable is timed for $check"
    } else {
        set gate_paths [find_timing_paths -path_delay $side -to $gate_pins -group_path_count 10 \
                            -endpoint_path_count 1 -sort_by_slack]
        figure ${prefix}_gate_enables [llength $gate_pins]
        if {[llength $gate_paths]} {
            set gate_worst [get_property [lindex $gate_paths 0] slack]
            figure ${prefix}_gate_enable_wns_ns [format %.3f $gate_worst]
            print_paths "Worst $check paths to clock gate enables ($session)" [lrange $gate_paths 0 4]
        } else {
            fail "no timed path reaches a clock gate enable for $check"
        }
    }

    set worst_paths [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    print_paths "Worst $check paths ($session)" [lrange $worst_paths 0 9]

    # Every endpoint near zero, by the level that holds it
    set near_paths [find_timing_paths -path_delay $side -slack_max $near_ns -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set channel [open $reports/${prefix}_near.txt w]
    puts $channel [format "%9s  %-8s %-8s  %s -> %s" slack_ns start end startpoint endpoint]
    foreach path_end $near_paths {
        set from [get_full_name [get_property $path_end startpoint]]
        set to   [get_full_name [get_property $path_end endpoint]]
        set start_level [expr {[regexp {^(u_lane\d+)/} $from -> lane] ? $lane : "top"}]
        set end_level   [expr {[regexp {^(u_lane\d+)/} $to -> lane] ? $lane : "top"}]
        puts $channel [format "%9.3f  %-8s %-8s  %s -> %s" [get_property $path_end slack] $start_level $end_level $from $to]
    }
    close $channel
    figure ${prefix}_near_endpoints [llength $near_paths]
}

# ---------------------------------------------------------------------------
# Lane port budgets
# ---------------------------------------------------------------------------
# The lane's own constraints of the mode give each port the time outside the
# lane, counted from the mean clock arrival of the lane's registers. Each
# boundary path is cut at the lane pin, and each side is held to that split:
# the top side delivers an input by the lane's mean plus the outside time and
# takes an output that the lane gives by the period less the uncertainty and
# the outside time, and the lane side meets its registers from those times.
# For hold the split is the -min delay. A side's margin is taken pin by pin,
# so one set of budgets holds wherever both sides are positive in every
# placement. The clock pin is left out, and so are the scan ports in
# functional mode, where they carry no data and keep a budget only to stay
# timed. A miss fails the session only where FLAT_BUDGET_VERDICT is 1.

# The lane SDC is run in an interpreter of its own, in which the SDC
# commands only record the clock and the port delays, so that the split
# uses exactly the budgets that the lane is built to. A command that the
# reader does not know stops it, and the session fails.
proc read_lane_constraints {sdc} {
    set reader [interp create]
    $reader eval {
        set period      ""
        set uncertainty ""
        set delays      {}

        proc create_clock {args} {
            set ::period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
        }
        proc set_clock_uncertainty {args} {
            if {"-setup" in $args} {
                set ::uncertainty [lindex $args end-1]
            }
        }
        proc record {direction words} {
            set sides [expr {"-max" in $words ? "max" : ("-min" in $words ? "min" : "max min")}]
            set object [lindex $words end]
            if {[lindex $object 0] ne "ports"} {
                error "port delay on something other than ports: $words"
            }
            foreach side $sides {
                lappend ::delays [list $direction $side [lindex $words end-1] [lrange $object 1 end]]
            }
        }
        proc set_input_delay  {args} { record input  $args }
        proc set_output_delay {args} { record output $args }
        proc get_ports  {args} { list ports {*}[lindex $args end] }
        proc get_clocks {args} { lindex $args end }
        proc all_inputs  {} { list ports }
        proc all_outputs {} { list ports }
        proc at_mean_arrival {clock} { list -clock $clock }
        foreach command {set_timing_derate set_case_analysis set_driving_cell set_load
                         set_false_path set_max_delay set_multicycle_path} {
            proc $command {args} {}
        }

        # The sign-off helper only brings at_mean_arrival
        rename source source_file
        proc source {file} {
            if {$file ne "/opt/signoff/sdc.tcl"} {
                uplevel #0 [list source_file $file]
            }
        }
    }
    set status [catch {$reader eval [list source_file $sdc]} message]
    if {!$status} {
        set result [list [$reader eval {set period}] [$reader eval {set uncertainty}] [$reader eval {set delays}]]
    }
    interp delete $reader
    if {$status} {
        error $message
    }
    return $result
}

# Outside time of a lane port, from the last delay that names it
proc outside_time {direction side port} {
    set bus   [regsub {\[[0-9]+\]$} $port ""]
    set value ""
    foreach delay $::lane_delays {
        lassign $delay delay_direction delay_side delay_value patterns
        if {$delay_direction ne $direction || $delay_side ne $side} continue
        foreach pattern $patterns {
            if {$pattern eq $port || $pattern eq $bus || [string match $pattern $port] || [string match $pattern $bus]} {
                set value $delay_value
                break
            }
        }
    }
    return $value
}

proc pin_time {pin property side} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin ${property}_${side}_$edge]
        if {$value ne "" && abs($value) < 1e6} {
            lappend values $value
        }
    }
    return $values
}

proc lane_mean {lane} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $lane/* $name]} continue
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} continue
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    expr {$count ? $sum / $count : ""}
}

set lane_sdc [expr {[info exists ::env(FLAT_LANE_SDC)] ? $::env(FLAT_LANE_SDC) : "constraints/lk_lane_$mode.sdc"}]
set lane_delays {}
set lane_period ""
if {[catch {read_lane_constraints $lane_sdc} constraints]} {
    fail "lane constraints $lane_sdc not read ($constraints)"
} else {
    lassign $constraints lane_period uncertainty lane_delays
    set period [get_property [get_clocks clk] period]
    if {$lane_period eq "" || $uncertainty eq "" || ![llength $lane_delays]} {
        fail "lane constraints $lane_sdc give no clock, setup uncertainty or port delay"
        set lane_period ""
    } elseif {abs($lane_period - $period) > 1e-6} {
        fail "lane constraints $lane_sdc clock $lane_period ns against the top's $period ns"
        set lane_period ""
    }
}

set budget_report $reports/${session}_lane_budgets.txt
set pin_report    $reports/${session}_lane_pins.txt
set port_report   $reports/${session}_lane_ports.txt
set channel     [open $budget_report w]
set pin_channel [open $pin_report w]
puts $channel [format "%-8s %-6s %-7s %10s %10s %10s %10s  %s" lane check side mean_ns flat_ns top_ns lane_ns "worst pins (flat, top, lane)"]
puts $pin_channel [format "%-8s %-20s %-6s %-6s %9s %9s %9s %9s %9s %9s" \
                       lane pin dir check split_ns lane_ns top_ns lane_mgn top_mgn flat_ns]
set near_channel [open $reports/${session}_lane_pins_near.txt w]
puts $near_channel [format "%-8s %-20s %-6s %-6s %9s %9s" lane pin dir check lane_mgn top_mgn]
array unset near_pins
array unset port_worst
foreach lane $lanes {
    set name [get_full_name $lane]

    # A lane timed by its model has no registers, so only its slack is given
    set mean ""
    if {$lane_view ne "model"} {
        set mean [lane_mean $name]
        if {$mean eq ""} {
            fail "$name has no timed register for the budget split"
            continue
        }
        figure flat_${session}_${name}_register_mean_ns [format %.3f $mean]
    }

    foreach check $checks {
        set side [expr {$check eq "setup" ? "max" : "min"}]
        foreach direction {input output} {
            set flat_worst {}
            set top_worst  {}
            set lane_worst {}
            foreach pin [get_pins -of_objects $lane -filter "direction == $direction"] {
                set port [lindex [split [get_full_name $pin] /] end]
                if {$port eq "clk" || ($mode eq "func" && [string match scan_* $port])} continue
                set arrivals [pin_time $pin arrival $side]
                set slacks   [pin_time $pin slack $side]
                if {![llength $arrivals] || ![llength $slacks]} continue
                set arrival [expr {$side eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
                set slack   [tcl::mathfunc::min {*}$slacks]
                if {![llength $flat_worst] || $slack < [lindex $flat_worst 0]} {
                    set flat_worst [list $slack $port]
                }
                if {$mean eq "" || $lane_period eq ""} continue

                set outside [outside_time $direction $side $port]
                if {$outside eq ""} {
                    fail "$name/$port has no $side $direction delay in $lane_sdc"
                    continue
                }

                # Time each side takes at this pin, and its margin on the split
                if {$check eq "setup"} {
                    set required [expr {$arrival + $slack}]
                    set split    [expr {$period - $uncertainty - $outside}]
                    if {$direction eq "input"} {
                        set top_time  [expr {$arrival - $mean}]
                        set lane_time [expr {$mean + $period - $uncertainty - $required}]
                    } else {
                        set top_time  [expr {$mean + $period - $uncertainty - $required}]
                        set lane_time [expr {$arrival - $mean}]
                    }
                    set top_margin  [expr {$outside - $top_time}]
                    set lane_margin [expr {$split - $lane_time}]
                } else {
                    set required [expr {$arrival - $slack}]
                    set split    $outside
                    if {$direction eq "input"} {
                        set top_time  [expr {$arrival - $mean}]
                        set lane_time [expr {$required - $mean}]
                        set top_margin  [expr {$top_time - $outside}]
                        set lane_margin [expr {$outside - $lane_time}]
                    } else {
                        set top_time  [expr {$required - $mean}]
                        set lane_time [expr {$arrival - $mean}]
                        set top_margin  [expr {-$outside - $top_time}]
                        set lane_margin [expr {$lane_time + $outside}]
                    }
                }
                puts $pin_channel [format "%-8s %-20s %-6s %-6s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" \
                                       $name $port $direction $check $split $lane_time $top_time \
                                       $lane_margin $top_margin $slack]
                if {$lane_margin < $near_ns || $top_margin < $near_ns} {
                    incr near_pins($check,[expr {$top_margin < $lane_margin ? "top" : "lane"}])
                    puts $near_channel [format "%-8s %-20s %-6s %-6s %9.3f %9.3f" \
                                            $name $port $direction $check $lane_margin $top_margin]
                }
                if {$::env(FLAT_BUDGET_VERDICT)} {
                    if {$top_margin < 0} {
                        miss ${check}_budget_top $name/$port $top_margin
                    }
                    if {$lane_margin < 0} {
                        miss ${check}_budget_lane $name/$port $lane_margin
                    }
                }
                if {![llength $top_worst] || $top_margin < [lindex $top_worst 0]} {
                    set top_worst [list $top_margin $port]
                }
                if {![llength $lane_worst] || $lane_margin < [lindex $lane_worst 0]} {
                    set lane_worst [list $lane_margin $port]
                }

                # Worst of each port over its bits and the placements
                set key [list [regsub {\[[0-9]+\]$} $port ""] $direction $check]
                set entry [list $split $lane_margin $name $top_margin $name $slack $name]
                if {![info exists port_worst($key)]} {
                    set port_worst($key) $entry
                } else {
                    lassign $port_worst($key) - lane_least lane_at top_least top_at flat_least flat_at
                    if {$lane_margin < $lane_least} { set lane_least $lane_margin; set lane_at $name }
                    if {$top_margin  < $top_least}  { set top_least  $top_margin;  set top_at  $name }
                    if {$slack       < $flat_least} { set flat_least $slack;       set flat_at $name }
                    set port_worst($key) [list $split $lane_least $lane_at $top_least $top_at $flat_least $flat_at]
                }
            }
            if {![llength $flat_worst]} {
                figure flat_${session}_${check}_${name}_${direction}_data_wns_ns missing
                continue
            }
            figure flat_${session}_${check}_${name}_${direction}_data_wns_ns [format %.3f [lindex $flat_worst 0]]
            if {$mean eq "" || ![llength $top_worst]} {
                puts $channel [format "%-8s %-6s %-7s %10s %10.3f %10s %10s  %s" $name $check $direction - \
                                   [lindex $flat_worst 0] - - [lindex $flat_worst 1]]
                continue
            }
            figure flat_${session}_${check}_${name}_${direction}_top_budget_ns  [format %.3f [lindex $top_worst 0]]
            figure flat_${session}_${check}_${name}_${direction}_lane_budget_ns [format %.3f [lindex $lane_worst 0]]
            puts $channel [format "%-8s %-6s %-7s %10.3f %10.3f %10.3f %10.3f  %s, %s, %s" $name $check $direction $mean \
                               [lindex $flat_worst 0] [lindex $top_worst 0] [lindex $lane_worst 0] \
                               [lindex $flat_worst 1] [lindex $top_worst 1] [lindex $lane_worst 1]]
            if {$::env(FLAT_BUDGET_VERDICT) && ([lindex $top_worst 0] < 0 || [lindex $lane_worst 0] < 0)} {
                puts "FLAT $name $direction $check misses the lane port budget (top [format %.3f [lindex $top_worst 0]], lane [format %.3f [lindex $lane_worst 0]] ns)"
            }
        }
    }
}
close $channel
close $pin_channel
close $near_channel
foreach check $checks {
    foreach side {top lane} {
        set count [expr {[info exists near_pins($check,$side)] ? $near_pins($check,$side) : 0}]
        figure flat_${session}_${check}_near_pins_${side} $count
    }
}

# Each port's split and its least margins over the four placements
set channel [open $port_report w]
puts $channel [format "%-16s %-6s %-6s %9s %9s %-8s %9s %-8s %9s %-8s" \
                   port dir check split_ns lane_mgn at top_mgn at flat_ns at]
foreach key [lsort [array names port_worst]] {
    lassign $key port direction check
    lassign $port_worst($key) split lane_least lane_at top_least top_at flat_least flat_at
    puts $channel [format "%-16s %-6s %-6s %9.3f %9.3f %-8s %9.3f %-8s %9.3f %-8s" \
                       $port $direction $check $split $lane_least $lane_at $top_least $top_at $flat_least $flat_at]
}
close $channel

# ---------------------------------------------------------------------------
# Clock balance across the levels
# ---------------------------------------------------------------------------
# Late rising arrival at every register clock pin, by level, and at the
# bank SRAMs' clock pins against their output registers. The lanes' means
# are held to their bound and the SRAM leads to 0.5 ns.
proc arrival_figures {prefix pins} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {$value ne "" && $value > -1e9 && $value < 1e9} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        figure ${prefix}_registers 0
        return {}
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $values]}]
    figure ${prefix}_registers      [llength $values]
    figure ${prefix}_min_ns         [format %.3f [tcl::mathfunc::min {*}$values]]
    figure ${prefix}_mean_ns        [format %.3f $mean]
    figure ${prefix}_max_ns         [format %.3f [tcl::mathfunc::max {*}$values]]
    return $mean
}

# The lanes' register means must lie within the tree's skew bound of
# 0.15 ns of the top's at each corner (LK Tracker Specification, section
# 10). A lane timed by its model shows only its clock pin, so it is not held.
set lane_offset_max 0.15
if {[info exists ::env(FLAT_LANE_OFFSET_MAX_NS)]} {
    set lane_offset_max $::env(FLAT_LANE_OFFSET_MAX_NS)
}
set sram_lead_max 0.5
if {[info exists ::env(FLAT_SRAM_LEAD_MAX_NS)]} {
    set sram_lead_max $::env(FLAT_SRAM_LEAD_MAX_NS)
}

if {$mode eq "func"} {
    foreach clock [lsort [lmap object [all_clocks] { get_full_name $object }]] {
        set pins [all_registers -clock $clock -clock_pins]
        set top_pins {}
        array unset lane_pins_of
        foreach pin $pins {
            set name [get_full_name $pin]
            if {[regexp {^(u_lane\d+)/} $name -> lane]} {
                lappend lane_pins_of($lane) $pin
            } else {
                lappend top_pins $pin
            }
        }
        set prefix flat_${session}_clock_${clock}
        set top_mean [arrival_figures ${prefix}_top $top_pins]
        foreach lane [lsort [array names lane_pins_of]] {
            set lane_mean [arrival_figures ${prefix}_${lane} $lane_pins_of($lane)]
            if {$top_mean eq "" || $lane_mean eq ""} {
                fail "no mean clock arrival for $lane or the top on $clock"
                continue
            }
            set offset [expr {$lane_mean - $top_mean}]
            figure ${prefix}_${lane}_offset_ns [format %.3f $offset]
            if {$lane_view ne "model" && abs($offset) > $lane_offset_max} {
                fail "$lane's registers land [format %+.3f $offset] ns from the top's mean on $clock (at most $lane_offset_max)"
            }
        }
    }

    # Bank SRAM clock against the output registers of its pair
    set leads {}
    foreach sram [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_512x64*"] {
        set name [get_full_name $sram]
        set clock_pin [get_pins -quiet $name/A_CLK]
        regexp {^(.*)[./]u_(even|odd)[./]} $name -> pair side
        set outputs [get_pins -quiet ${pair}.rd_data_${side}*/CLK]
        if {![llength $clock_pin] || ![llength $outputs]} continue
        set sram_arrival [get_property $clock_pin arrival_max_rise]
        set register_arrival [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin arrival_max_rise }]]
        lappend leads [expr {$register_arrival - $sram_arrival}]
    }
    if {[llength $leads]} {
        figure flat_${session}_sram_lead_min_ns [format %.3f [tcl::mathfunc::min {*}$leads]]
        figure flat_${session}_sram_lead_max_ns [format %.3f [tcl::mathfunc::max {*}$leads]]
        figure flat_${session}_sram_leads       [llength $leads]
        if {[tcl::mathfunc::max {*}$leads] > $sram_lead_max} {
            fail "an SRAM clock leads its output registers by more than $sram_lead_max ns"
        }
    } else {
        figure flat_${session}_sram_leads       missing
        fail "no bank SRAM clock pin with its output registers found"
    }
}

if {[info exists ::env(FLAT_THEN)] && $::env(FLAT_THEN) ne ""} {
    source $::env(FLAT_THEN)
}

verdict
