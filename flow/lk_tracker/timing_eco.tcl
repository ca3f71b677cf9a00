# ---------------------------------------------------------------------------
# timing_eco.tcl : scripted cell changes on the routed top
# ---------------------------------------------------------------------------

source [file dirname [info script]]/../common/setup.tcl
source $flow(common)/eco.tcl

read_views {slow fast}
read_db $flow(input)
read_constraints 1
source $flow(common)/route_layers.tcl
source_hook route_pre

# Before the change, at the sign-off corners' extraction
read_handoff_scaled [file rootname $flow(input)].spef
figure base_setup_wns_ns [format %.3f [sta::worst_slack -max]]
figure base_hold_wns_ns  [format %.3f [sta::worst_slack -min]]

# Change list
# ---------------------------------------------------------------------------
#   buffer CELL NAME LOAD_PIN ...   a new cell, named NAME, drives the load
#                                   pins, which keep their present net as
#                                   its input
#   drive CELL NAME DRIVER_PIN      a new cell, named NAME, takes every load
#                                   of the driver's net
#   resize INSTANCE CELL            a cell of the same pins
proc apply_cell_changes {file} {
    set block [ord::get_db_block]
    set touched {}
    set changed {}
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set words [regexp -inline -all {\S+} $line]
        switch -- [lindex $words 0] {
            buffer {
                if {[llength $words] < 4} {
                    error "apply_cell_changes: line $number: '$line' names no load pin"
                }
                lassign $words - cell name
                set loads {}
                foreach pin [lrange $words 3 end] {
                    set found [get_pins -quiet $pin]
                    if {[llength $found] != 1} {
                        error "apply_cell_changes: line $number: $pin matches [llength $found] pins"
                    }
                    lappend loads $found
                    lappend touched [get_full_name [get_nets -of_objects $found]]
                }
                if {[$block findInst $name] ne "NULL"} {
                    error "apply_cell_changes: line $number: $name exists already"
                }
                set inst [insert_buffer -buffer_cell $cell -load_pins $loads \
                              -buffer_name $name -net_name ${name}_out]
                set inst [$block findInst [get_full_name $inst]]
                lappend changed $inst
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                        lappend touched [[$iterm getNet] getName]
                    }
                }
            }
            drive {
                if {[llength $words] != 4} {
                    error "apply_cell_changes: line $number: '$line' is no drive change"
                }
                lassign $words - cell name pin
                set found [get_pins -quiet $pin]
                if {[llength $found] != 1} {
                    error "apply_cell_changes: line $number: $pin matches [llength $found] pins"
                }
                set net [get_nets -of_objects $found]
                set loads [lsearch -all -inline -not -exact [get_pins -of_objects $net -filter "direction == input"] $found]
                if {![llength $loads]} {
                    error "apply_cell_changes: line $number: $pin drives no load"
                }
                if {[$block findInst $name] ne "NULL"} {
                    error "apply_cell_changes: line $number: $name exists already"
                }
                lappend touched [get_full_name $net]
                set inst [insert_buffer -buffer_cell $cell -load_pins $loads \
                              -buffer_name $name -net_name ${name}_out]
                set inst [$block findInst [get_full_name $inst]]
                lappend changed $inst
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                        lappend touched [[$iterm getNet] getName]
                    }
                }
            }
            resize {
                if {[llength $words] != 3} {
                    error "apply_cell_changes: line $number: '$line' is no resize"
                }
                lassign $words - name cell
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    error "apply_cell_changes: line $number: no instance $name"
                }
                if {![replace_cell $name $cell]} {
                    error "apply_cell_changes: line $number: $name did not take $cell"
                }
                lappend changed $inst
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                        lappend touched [[$iterm getNet] getName]
                    }
                }
            }
            default {
                error "apply_cell_changes: line $number: '$line' is not understood"
            }
        }
    }
    close $channel
    if {![llength $changed]} {
        error "apply_cell_changes: $file holds no change"
    }
    figure eco_cells_changed [llength $changed]
    return [list [lsort -unique $touched] $changed]
}

# Only the new and resized cells move: every other cell is locked through
# the legalization and then placed as before.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
lassign [apply_cell_changes $::env(FLOW_CHANGES)] touched changed
foreach inst $changed {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_connect

# The nets of every changed cell lose their wires and are routed again
route_change $touched
check_change

read_extracted
report_stage_timing
read_handoff_scaled $flow(results)/$flow(stage).spef
figure eco_setup_wns_ns [format %.3f [sta::worst_slack -max]]
figure eco_hold_wns_ns  [format %.3f [sta::worst_slack -min]]
report_checks -path_delay max -through [get_pins -of_objects [get_nets $touched]] -group_path_count 10 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $flow(reports)/$flow(stage)_changed.txt
report_checks -path_delay min -through [get_pins -of_objects [get_nets $touched]] -group_path_count 10 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $flow(reports)/$flow(stage)_changed.txt
report_cell_area eco
save_stage
