# ---------------------------------------------------------------------------
# eco_picture.tcl : the ECO's wires on the routed level
# ---------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEF) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Nets of the change list
set nets {}
set channel [open $::env(PICTURE_CHANGES)]
foreach line [split [read $channel] \n] {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "net"} {
        lappend nets [lindex $words 1]
    } elseif {[lindex $words 0] eq "connect"} {
        lappend nets [lindex $words 3]
    }
}
close $channel
set block [ord::get_db_block]
set kept {}
foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco_picture: no net $name"
    }
    lappend kept $net
}

# Only this session's copy loses the other wires, the supply grid and the
# fill, so that the picture shows the cells, the macros and the change's
# wires alone.
foreach net [$block getNets] {
    if {$net in $kept} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        odb::dbInst_destroy $inst
    }
}
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Layers/TopMetal2 false} \
    {*}[expr {[info exists ::env(PICTURE_AREA)] ? [list -area $::env(PICTURE_AREA)] : {}}] $::env(PICTURE_OUTPUT)
