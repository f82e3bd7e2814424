# USB output pairs in front of their pads

# Each line's two flops, its delay cells and XOR are fixed in the port band under the
# pad, with the falling-edge flops' clock inverter between the two lines. The delay
# cells are sized against the falling-edge half, and that match only holds when
# the wires and loads of both halves are the same in every layout
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 10]

# Read the rows
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set origin_x [[$first_row getBBox] xMin]
set origin_y [tcl::mathfunc::min {*}[dict keys $row_orient]]

proc snap_down {value origin step} {
    expr {$origin + int(floor(double($value - $origin) / $step)) * $step}
}

# Find the flops of each line: bit 1 drives usb_dp, bit 0 usb_dm
set flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_core\.u_usb\.u_tx\.(pos|neg)edge_q\\?\[([01])\\?\]} [$inst getName] -> edge bit]} {
        dict set flops [expr {$bit ? "dp" : "dm"}] $edge $inst
    }
}

# Collect the cells fixed before, such as the launch flops
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] in {FIRM LOCKED}} {
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Set a cell down, fixed, on a row of the band
proc fix_cell {inst x y} {
    global row_orient taken
    if {![dict exists $row_orient $y]} {
        error "usb_pairs: no row at [ord::dbu_to_microns $y] um for [$inst getName]"
    }
    set width [[$inst getMaster] getWidth]
    set box [list $x $y [expr {$x + $width}] [expr {$y + [[$inst getMaster] getHeight]}]]
    foreach other $taken {
        lassign $other lx ly ux uy
        if {[lindex $box 0] < $ux && $lx < [lindex $box 2] && [lindex $box 1] < $uy && $ly < [lindex $box 3]} {
            error "usb_pairs: [$inst getName] would overlap a fixed cell"
        }
    }
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken $box
}

# Lay out each line on three rows under its pad's c2p pin: delay cells and XOR on
# the top row, the XOR at the pin, the two flops below them and a scan buffer for
# each flop on the row below that
set top [snap_down [expr {[$core yMax] - $inset - $row_height}] $origin_y $row_height]
set scan_outputs [dict create]
set falling {}
foreach line {dp dm} {
    set pad [$block findInst u_pad_usb_$line.g_drive16.u_cell]
    if {$pad eq "NULL" || ![dict exists $flops $line pos] || ![dict exists $flops $line neg]} {
        error "usb_pairs: the $line line lacks its pad or a flop"
    }
    set pin_box [[$pad findITerm c2p] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

    # Delay cells and XOR, ending at the pin
    set cells {}
    for {set k 0} {[set cell [$block findInst u_core.u_usb.u_tx.u_pair_$line.u_delay_$k]] ne "NULL"} {incr k} {
        lappend cells $cell
    }
    lappend cells [$block findInst u_core.u_usb.u_tx.u_pair_$line.u_xor]
    if {[llength $cells] < 2 || [lindex $cells end] eq "NULL"} {
        error "usb_pairs: the $line pair lacks its delay cells or XOR"
    }
    set width 0
    foreach cell $cells {
        incr width [[$cell getMaster] getWidth]
    }
    set start [snap_down [expr {$pin_x + [[[lindex $cells end] getMaster] getWidth] - $width}] $origin_x $site_width]
    set x $start
    foreach cell $cells {
        fix_cell $cell $x $top
        incr x [[$cell getMaster] getWidth]
    }

    # Rising-edge flop under the first delay cell, falling-edge flop under the XOR
    set rise [dict get $flops $line pos]
    set fall [dict get $flops $line neg]
    fix_cell $rise $start [expr {$top - $row_height}]
    set fall_x [expr {$start + [[$rise getMaster] getWidth]}]
    fix_cell $fall $fall_x [expr {$top - $row_height}]
    lappend falling $fall

    # Take each flop's scan output through a buffer of its own, so that the chain's
    # next flop, wherever it lands, adds nothing to the load of the pair. The net from
    # the flop is held, so that no repair buffers one half alone
    foreach flop [list $rise $fall] edge {rise fall} {
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] usb_scan_buffer_${line}_$edge]
        set half [[$flop findITerm Q] getNet]
        [$buffer findITerm A] connect $half
        $half setDoNotTouch 1
        set net [odb::dbNet_create $block usb_scan_${line}_$edge]
        [$buffer findITerm X] connect $net
        set flop_box [$flop getBBox]
        fix_cell $buffer [snap_down [expr {[$flop_box xMax] - [[$buffer getMaster] getWidth]}] $origin_x $site_width] \
            [expr {$top - 2 * $row_height}]
        $buffer setDoNotTouch 1
        dict set scan_outputs [$flop getName] $net
    }
    puts [format "usb_pairs: %s pair fixed at (%.2f, %.2f), XOR under %s" $line [ord::dbu_to_microns $start] \
        [ord::dbu_to_microns $top] [[$pad findITerm c2p] getName]]
}

# Fix the falling-edge flops' clock inverter midway between the lines
set clock_net [[[lindex $falling 0] findITerm CLK] getNet]
set driver [$clock_net getFirstOutput]
if {$driver eq "NULL" || ![string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]] ||
        [[[lindex $falling 1] findITerm CLK] getNet] ne $clock_net} {
    error "usb_pairs: the falling-edge flops do not share one clock inverter"
}
set inverter [$driver getInst]
set boxes [lmap flop $falling {$flop getBBox}]
set middle [expr {([[lindex $boxes 0] xMax] + [[lindex $boxes 1] xMin] - [[$inverter getMaster] getWidth]) / 2}]
fix_cell $inverter [snap_down $middle $origin_x $site_width] [expr {$top - $row_height}]
puts "usb_pairs: [$inverter getName] fixed between the falling-edge flops"
