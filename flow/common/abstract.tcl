# ---------------------------------------------------------------------------
# abstract.tcl : block views of one mode and corner
# ---------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set mode    $::env(FLOW_MODE)
set corner  $::env(FLOW_CORNER)
set views   $::env(FLOW_VIEWS)
set target  $::env(FLOW_VIEWS_TARGET)
set design  $flow(design)
file mkdir $views

read_views $corner
read_db $flow(input)

# ---------------------------------------------------------------------------
# Repeated work
# ---------------------------------------------------------------------------
# The rules hold one nominal model. The sign-off command reads the slow and
# fast corners with the extracted capacitance 12% up and down and the
# resistance as extracted, so a corner's SPEF keeps the nominal values and
# carries that scale in its capacitance unit.
set capacitance_scale(slow) 1.12
set capacitance_scale(typ)  1.00
set capacitance_scale(fast) 0.88

proc read_extracted_corner {corner spef} {
    global flow capacitance_scale
    restore_cut_resistances
    extract_parasitics -ext_model_file $flow(platform)/IHP_rcx_patterns.rules
    write_spef $spef.nominal

    set nominal [open $spef.nominal]
    set scaled  [open $spef w]
    set found 0
    while {[gets $nominal line] >= 0} {
        if {[regexp {^\*C_UNIT\s} $line]} {
            if {![regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
                error "read_extracted_corner: unexpected unit line '$line' in $spef.nominal"
            }
            puts $scaled "*C_UNIT $capacitance_scale($corner) PF"
            set found 1
            break
        }
        puts $scaled $line
    }
    fcopy $nominal $scaled
    close $nominal
    close $scaled
    file delete $spef.nominal
    if {!$found} {
        error "read_extracted_corner: no capacitance unit in the extracted SPEF"
    }
    read_spef $spef
}

# A view's first line names the make target and the script that wrote it.
# The writer's own first line, which names the writer and its version, is
# replaced, so that a view changes only when its content does.
proc stamp_view {file line} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set end [string first \n $text]
    if {[regexp {generated-by:} [string range $text 0 $end]]} {
        set text [string range $text [expr {$end + 1}] end]
    }
    if {[regexp {(/var/|/opt/|/tmp/|/home/|/root/|\d\d:\d\d:\d\d)} $text match]} {
        error "stamp_view: $file holds '$match', which changes from run to run"
    }
    set channel [open $file w]
    puts -nonewline $channel "$line\n$text"
    close $channel
}

# Pins, supply pins and obstructions of a LEF abstract, by layer and edge
proc lef_figures {lef} {
    global flow
    set channel [open $lef]
    set lines [split [read $channel] \n]
    close $channel

    set width 0
    set height 0
    set pin ""
    set use ""
    set layer ""
    set in_obstruction 0
    array set count {}
    foreach line $lines {
        if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set use SIGNAL
        } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            if {$in_obstruction} {
                set count(obstruction,$layer) 1
            }
        } elseif {$pin ne "" && [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x1 y1 x2 y2]} {
            set edges {}
            if {$x1 <= 0.001}           { lappend edges west }
            if {$x2 >= $width - 0.001}  { lappend edges east }
            if {$y1 <= 0.001}           { lappend edges south }
            if {$y2 >= $height - 0.001} { lappend edges north }
            if {$use eq "SIGNAL"} {
                set edge [expr {[llength $edges] ? [lindex $edges 0] : "inside"}]
                set count(signal,$edge,$layer,$pin) 1
            } else {
                incr count(supply,$pin,$layer)
                foreach edge $edges {
                    incr count(supply,$pin,$layer,$edge)
                }
            }
        } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
            set pin ""
        }
    }

    figure views_lef_size_um "$width x $height"
    array set signals {}
    foreach key [array names count signal,*] {
        lassign [split $key ,] kind edge layer
        incr signals($edge,$layer)
    }
    foreach key [lsort [array names signals]] {
        lassign [split $key ,] edge layer
        figure views_lef_pins_${edge}_$layer $signals($key)
    }
    set obstructions [lsort [lmap key [array names count obstruction,*] { lindex [split $key ,] 1 }]]
    figure views_lef_obstruction_layers [join $obstructions ,]

    # Every supply pin must reach the edges where the chip's grid meets it.
    # A level without settings of its own has its supply pins on TopMetal1.
    if {![info exists flow(supply_pin_layer)]} {
        set flow(supply_pin_layer) TopMetal1
        set flow(supply_pin_edges) {}
    }
    set supply_layer $flow(supply_pin_layer)
    foreach net {VDD VSS} {
        set shapes [expr {[info exists count(supply,$net,$supply_layer)] ? $count(supply,$net,$supply_layer) : 0}]
        figure views_lef_${net}_${supply_layer}_shapes $shapes
        if {$shapes == 0} {
            error "lef_figures: $lef has no $net pin on $supply_layer"
        }
        foreach edge $flow(supply_pin_edges) {
            set at_edge [expr {[info exists count(supply,$net,$supply_layer,$edge)] ? $count(supply,$net,$supply_layer,$edge) : 0}]
            figure views_lef_${net}_${supply_layer}_${edge}_shapes $at_edge
            if {$at_edge == 0} {
                error "lef_figures: $lef has no $net pin on $supply_layer at the $edge edge"
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# From the clock tree stage on the clock is propagated, and routed stages
# are extracted at the corner's RC. The functional session of each corner
# writes the SPEF, and the shift session reads it.
regexp {^(\d+)_} [file tail $flow(input)] -> source_stage
source $flow(platform)/setRC.tcl
set spef $views/${design}_$corner.spef
if {$source_stage >= 5} {
    if {$mode eq "func"} {
        read_extracted_corner $corner $spef
    } else {
        read_spef $spef
    }
} else {
    restore_cut_resistances
    source $::env(FLOW_ESTIMATE_SETTINGS)
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The mode's SDC comes from the Makefile, since a level's setup may name
# its functional SDC as the flow's. The views leave the port drivers to the
# level that places the block, because a driving cell on the clock port
# would enter every arc.
set source_sdc [open $::env(FLOW_SDC)]
set views_sdc  [open $views/${design}_${mode}_views.sdc w]
set drivers    {}
foreach line [split [read $source_sdc] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        lappend drivers $line
        continue
    }
    puts $views_sdc $line
}
close $source_sdc
close $views_sdc

if {$source_stage >= 4} {
    set ::clock_tree_built 1
}
read_sdc $views/${design}_${mode}_views.sdc
if {$source_stage >= 4} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------
set library ${design}_${mode}_$corner
write_timing_model -library_name $library -cell_name $design $views/$library.lib
stamp_view $views/$library.lib "/* $library.lib : timing model of $design, $mode mode, $corner corner, by make $target (flow/common/abstract.tcl) */"

# ---------------------------------------------------------------------------
# Abstract and netlist
# ---------------------------------------------------------------------------
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    stamp_view $views/$design.lef "# $design.lef : abstract of $design, by make $target (flow/common/abstract.tcl)"
    lef_figures $views/$design.lef
    write_verilog $views/$design.v
}

# ---------------------------------------------------------------------------
# Constraints of the mode
# ---------------------------------------------------------------------------
# The hand-off SDC keeps the port drivers, and its port delays count from
# the register that lies nearest the mean clock arrival on extracted wires.
if {$corner eq "slow"} {
    foreach line $drivers {
        eval $line
    }
    write_sdc $views/${design}_$mode.sdc
    stamp_view $views/${design}_$mode.sdc "# ${design}_$mode.sdc : constraints of $design, $mode mode, by make $target (flow/common/abstract.tcl)"
}
