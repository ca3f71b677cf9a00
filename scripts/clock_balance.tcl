# ---------------------------------------------------------------------------
# clock_balance.tcl : lane clock landing against the top's registers
# ---------------------------------------------------------------------------

source flow/common/setup.tcl

set corner $::env(BALANCE_CORNER)
set spef   $::env(BALANCE_SPEF)
set label  $::env(BALANCE_LABEL)

read_views $corner
read_db $flow(input)

# The top's own timing, with each lane by its timing model, as the tree
# builder and the sign-off see it. Derates are left out, since the model's
# clock tree arcs carry none.
set ::clock_tree_built 1
read_sdc $flow(sdc)
set_propagated_clock [all_clocks]
source $flow(platform)/setRC.tcl
restore_cut_resistances
if {$spef eq ""} {
    source $::env(FLOW_ESTIMATE_SETTINGS)
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    read_spef $spef
    set parasitics [file tail $spef]
}
set_timing_derate -early 1.0
set_timing_derate -late  1.0

puts "BALANCE $label: $flow(input), $corner corner, $parasitics"

# ---------------------------------------------------------------------------
# Clock tree arcs of the lane's model
# ---------------------------------------------------------------------------
set lane_liberty [lsearch -inline -glob $flow(lib,$corner) *lk_lane_*.lib]
set earliest [clock_tree_arc $lane_liberty min_clock_tree_path]
set latest   [clock_tree_arc $lane_liberty max_clock_tree_path]

# ---------------------------------------------------------------------------
# Landing
# ---------------------------------------------------------------------------
# The top's registers by their late rising arrival, and each lane by the
# late arrival at its clock pin plus the midpoint of its model's earliest
# and latest register, taken at the pin's slew.
set sum 0.0
set count 0
foreach pin [all_registers -rise_clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} continue
    set sum [expr {$sum + $arrival}]
    incr count
}
set top_mean [expr {$sum / $count}]
puts [format "BALANCE %-8s %8s %8s %8s %8s %8s %8s" place pin slew earliest latest landing offset]
puts [format "BALANCE %-8s %8s %8s %8s %8s %8.3f %8s" top - - - - $top_mean -]
figure balance_${label}_top_mean_ns [format %.3f $top_mean]

foreach lane [lsort [lmap cell [get_cells -filter "ref_name == lk_lane" *] { get_full_name $cell }]] {
    set pin     [get_pins $lane/clk]
    set arrival [get_property $pin arrival_max_rise]
    set slew    [get_property $pin slew_max_rise]
    set early   [table_value $earliest $slew]
    set late    [table_value $latest $slew]
    set landing [expr {$arrival + ($early + $late) / 2.0}]
    puts [format "BALANCE %-8s %8.3f %8.3f %8.3f %8.3f %8.3f %+8.3f" $lane $arrival $slew $early $late $landing [expr {$landing - $top_mean}]]
    figure balance_${label}_${lane}_offset_ns [format %+.3f [expr {$landing - $top_mean}]]
}
