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

# The SRAM pin that a load is, or that its gate drives directly
proc sram_pin_box {iterm} {
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
        return [$iterm getBBox]
    }
    foreach output [$load getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach sink [[$output getNet] getITerms] {
            if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isBlock]} {
                return [$sink getBBox]
            }
        }
    }
    return NULL
}

set split_nets 0
set row_buffers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_row_writer\.(wr_data_even|wr_data_odd|wr_addr|wr_even|wr_odd)} $name]} continue
    if {![string match *df* [[$inst getMaster] getName]]} continue
    set q [$inst findITerm Q]
    if {$q eq "NULL"} continue
    set net [$q getNet]
    if {$net eq "NULL"} continue
    set groups {}
    foreach iterm [$net getITerms] {
        # The SRAMs' pins move, and so do the address and enable gates
        # that drive an SRAM pin, by that pin's pair row. The writer's own
        # logic and the scan chain's next flop stay on the register's net.
        if {![$iterm isInputSignal]} continue
        set box [sram_pin_box $iterm]
        if {$box eq "NULL"} continue
        set j [pair_row_of [expr {([$box yMin] + [$box yMax]) / 2}] [array get channel_y]]
        dict lappend groups $j $iterm
    }
    if {[dict size $groups] < 2} continue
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
figure writer_row_buffers  [llength $row_buffers]
