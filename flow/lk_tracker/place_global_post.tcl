# ---------------------------------------------------------------------------
# place_global_post.tcl : lane stations freed, row writer fan-out by pair row
# ---------------------------------------------------------------------------

# The registers that place_pre.tcl held at the lanes' pins take part in
# repair and legalization like every other cell.
foreach inst $::lk_anchored {
    $inst setPlacementStatus PLACED
}
figure released_registers [llength $::lk_anchored]

# The writer's address, enables and data reach the same pin of all eight
# pairs' SRAMs, in both bank columns. As one net each, their trees run upright over
# both columns on TopMetal1, twice a bit. A buffer for each pair row at the
# spine end of its pin channel takes that row's loads, so that each bit runs
# upright once, beside the spine, and along the channels from there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "place_global_post: no macro matches $pattern"
}
set spine_x1 [[macro_box u_bank_cur_p0*u_even*] xMin]
for {set j 0} {$j < 4} {incr j} {
    set even [macro_box u_bank_cur_p${j}*u_even*]
    set odd  [macro_box u_bank_cur_p${j}*u_odd*]
    set channel_y($j) [expr {([$odd yMax] + [$even yMin]) / 2}]
}
proc pair_row_of {y channels} {
    set best 0
    set distance inf
    foreach {j cy} $channels {
        if {abs($y - $cy) < $distance} { set best $j; set distance [expr {abs($y - $cy)}] }
    }
    return $best
}

# The SRAM pin that a load is, or that its gates reach within three levels
proc sram_pin_box {iterm {depth 3}} {
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
        return [$iterm getBBox]
    }
    if {$depth == 0 || [[$load getMaster] isSequential]} {
        return NULL
    }
    foreach output [$load getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach sink [[$output getNet] getITerms] {
            if {![$sink isInputSignal]} continue
            set box [sram_pin_box $sink [expr {$depth - 1}]]
            if {$box ne "NULL"} {
                return $box
            }
        }
    }
    return NULL
}

# The writer's registers and the gates up to three levels after them
# (inverters and the strobes' enables) each drive the same pins of many
# pairs
proc writer_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^u_row_writer\.(wr_data_even|wr_data_odd|wr_addr|wr_even|wr_odd|wr_sel)} $name]} continue
        if {![string match *df* [[$inst getMaster] getName]]} continue
        set q [$inst findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
        set level [list [$q getNet]]
        for {set depth 0} {$depth < 3 && [llength $level]} {incr depth} {
            set next {}
            foreach net $level {
                if {[dict exists $nets $net]} continue
                dict set nets $net 1
                foreach iterm [$net getITerms] {
                    set gate [$iterm getInst]
                    if {![$iterm isInputSignal] || [[$gate getMaster] isBlock] || [[$gate getMaster] isSequential]} continue
                    foreach output [$gate getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set level $next
        }
    }
    dict keys $nets
}

set split_nets 0
set moved_gates 0
set row_buffers {}
foreach net [writer_nets] {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} continue
    set groups {}
    foreach iterm [$net getITerms] {
        # The SRAMs' pins move, and so do the address and enable gates in
        # the bank columns that reach an SRAM pin, by that pin's pair row.
        # The writer's own logic and the scan chain's next flop, in the
        # spine, stay on the net.
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![[$load getMaster] isBlock] && [lindex [$load getLocation] 0] < $spine_x1} continue
        set box [sram_pin_box $iterm]
        if {$box eq "NULL"} continue
        set j [pair_row_of [expr {([$box yMin] + [$box yMax]) / 2}] [array get channel_y]]
        dict lappend groups $j $iterm
    }
    if {[dict size $groups] < 2} continue

    # A gate that serves several pair rows stands with the writer at the
    # spine's edge, midway between pairs 1 and 2
    if {![[$driver getMaster] isSequential]} {
        $driver setLocation [expr {$spine_x1 - int(30 * $dbu)}] [expr {int(($channel_y(1) + $channel_y(2)) / 2)}]
        incr moved_gates
    }
    dict for {j iterms} $groups {
        set buffer [odb::dbInst_create $block $buffer_master "wrrow${j}_[$net getId]"]
        set row_net [odb::dbNet_create $block "wrrow${j}_net_[$net getId]"]
        $row_net setSigType SIGNAL
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $row_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $row_net
        $buffer setLocation [expr {$spine_x1 + int(20 * $dbu)}] [expr {int($channel_y($j))}]
        $buffer setPlacementStatus PLACED
        lappend row_buffers [$buffer getName]
    }
    incr split_nets
}
global_connect
if {$split_nets == 0} {
    error "place_global_post: no writer net to split"
}
set_dont_touch [get_cells $row_buffers]
figure writer_split_nets   $split_nets
figure writer_moved_gates  $moved_gates
figure writer_row_buffers  [llength $row_buffers]
