# Revision taps

# A revision bit's net ends on a tap at the seam of its two tie cells. Until the net
# is routed, the tap is a Metal1 pin of the net in place of the tie cell in use, so
# that the router ends the route there with a via. The pin then gives way to a Metal1
# jumper from the via to the output in use, and an edit of the jumper alone swaps the
# bit, since the other jumper's place is kept clear

# Read the rules: Metal1 width and spacing, and the Metal1 pad of the via on the tap
set metal1 [[ord::get_db_tech] findLayer Metal1]
set tap_spacing [$metal1 getSpacing]
set tap_half_width [expr {[$metal1 getWidth] / 2}]
foreach box [[[ord::get_db_tech] findVia Via1_YY] getBoxes] {
    if {[$box getTechLayer] eq $metal1} {
        set tap_pad [list [expr {([$box xMax] - [$box xMin]) / 2}] [expr {([$box yMax] - [$box yMin]) / 2}]]
    }
}

# The revision's tie cells by bit
proc revision_pairs {} {
    set pairs [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *u_revision* [$inst getName]]} continue
        if {![regexp {g_bit\\?\[(\d+)\\?\]} [$inst getName] -> bit]} continue
        if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
            dict lappend pairs $bit $inst
        }
    }
    return $pairs
}

proc tie_output {inst} {
    $inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
}

# Metal1 shapes of a placed cell, each as its box and the pin it belongs to
proc metal1_shapes {inst} {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set shapes {}
    set sources [lmap obstruction [$master getObstructions] {list OBS $obstruction}]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                lappend sources [list [$mterm getName] $geometry]
            }
        }
    }
    foreach source $sources {
        lassign $source owner geometry
        if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne "Metal1"} continue
        set xs [list [$geometry xMin] [$geometry xMax]]
        set ys [list [$geometry yMin] [$geometry yMax]]
        if {$orient in {MY R180}} {
            set xs [lmap x $xs {expr {[$master getWidth] - $x}}]
        }
        if {$orient in {MX R180}} {
            set ys [lmap y $ys {expr {[$master getHeight] - $y}}]
        }
        lappend shapes [list $owner \
            [expr {[$box xMin] + [tcl::mathfunc::min {*}$xs]}] [expr {[$box yMin] + [tcl::mathfunc::min {*}$ys]}] \
            [expr {[$box xMin] + [tcl::mathfunc::max {*}$xs]}] [expr {[$box yMin] + [tcl::mathfunc::max {*}$ys]}]]
    }
    return $shapes
}

proc clearance {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    expr {hypot($dx, $dy)}
}

# Whether every box keeps the spacing from every shape but those of one pin
proc keeps_clear {boxes shapes {pin {}}} {
    foreach box $boxes {
        foreach shape $shapes {
            if {[lrange $shape 0 1] eq $pin} continue
            if {[clearance $box [lrange $shape 2 5]] < $::tap_spacing} {
                return 0
            }
        }
    }
    return 1
}

# The tap and both jumpers of a pair: the via's pad on a Metal1 track at the seam, and
# for each cell a path that runs along the seam to a track across its output and over
# to the middle of the output's nearest shape
proc tap_geometry {pair} {
    set block [ord::get_db_block]
    set cells [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
    lassign $cells west east
    set seam [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
    set bottom [[$west getBBox] yMin]
    set top [[$west getBBox] yMax]
    set shapes {}
    foreach inst $cells {
        lappend shapes {*}[lmap shape [metal1_shapes $inst] {list $inst {*}$shape}]
    }
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer Metal1]]
    set tracks [lmap y [$grid getGridY] {if {$y <= $bottom || $y >= $top} continue; set y}]
    set middle [expr {($bottom + $top) / 2}]
    lassign $::tap_pad pad_x pad_y
    set w $::tap_half_width

    foreach y [lsort -command [list apply {{middle a b} {expr {abs($a - $middle) - abs($b - $middle)}}} $middle] $tracks] {
        set pad [list [expr {$seam - $pad_x}] [expr {$y - $pad_y}] [expr {$seam + $pad_x}] [expr {$y + $pad_y}]]
        if {![keeps_clear [list $pad] $shapes]} continue
        set jumpers [dict create]
        foreach inst $cells {
            set pin [[[tie_output $inst] getMTerm] getName]
            set own [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $shapes $inst] $pin]
            set near [lindex [lsort -command [list apply {{seam a b} {
                expr {min(abs([lindex $a 2] - $seam), abs([lindex $a 4] - $seam)) -
                      min(abs([lindex $b 2] - $seam), abs([lindex $b 4] - $seam))}}} $seam] $own] 0]
            lassign $near - - x0 y0 x1 y1
            set step [expr {2 * [[ord::get_db_tech] getManufacturingGrid]}]
            set jx [expr {($x0 + $x1) / 2 / $step * $step}]
            set across [lmap track $tracks {if {$track - $w < $y0 || $track + $w > $y1} continue; set track}]
            if {![llength $across]} break
            set jy [lindex [lsort -command [list apply {{c a b} {expr {abs($a - $c) - abs($b - $c)}}} [expr {($y0 + $y1) / 2}]] $across] 0]
            set boxes [list \
                [list [expr {$seam - $w}] [expr {min($y, $jy) - $w}] [expr {$seam + $w}] [expr {max($y, $jy) + $w}]] \
                [list [expr {min($seam, $jx) - $w}] [expr {$jy - $w}] [expr {max($seam, $jx) + $w}] [expr {$jy + $w}]]]
            if {![keeps_clear $boxes $shapes [list $inst $pin]]} break
            dict set jumpers $inst [list $seam $jy $jx $jy]
        }
        if {[dict size $jumpers] == 2} {
            return [list $seam $y $pad $jumpers]
        }
    }
    error "revision_taps: no tap at the seam of [join [lmap inst $cells {$inst getName}] { and }] keeps clear of the cells' Metal1"
}

# Change a connection of a held cell and net, which stay held
proc held {inst net script} {
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    uplevel 1 $script
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
}

# Before global routing: the tap stands in for the tie cell in use
proc open_revision_taps {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer Metal1]
    set count 0
    dict for {bit pair} [revision_pairs] {
        set used ""
        foreach inst $pair {
            set net [[tie_output $inst] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set used $inst
            }
        }
        if {$used eq ""} {
            error "revision_taps: neither tie cell of bit $bit drives a load"
        }
        lassign [tap_geometry $pair] seam y pad
        set output [tie_output $used]
        set net [$output getNet]
        set side [expr {[[$used getMaster] getName] eq "sg13g2_tiehi" ? "hi" : "lo"}]
        held $used $net {
            $output disconnect
            set term [odb::dbBTerm_create $net revision_tap_${bit}_$side]
        }
        $term setIoType INPUT
        $term setSigType SIGNAL
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $layer {*}$pad
        $pin setPlacementStatus FIRM
        incr count
    }
    puts "revision_taps: $count taps stand in for the tie cells in use"
}

# After detailed routing: the jumper from the tap's via to the output in use, and the
# figures of both jumpers for the swap
proc close_revision_taps {report} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer Metal1]
    set pairs [revision_pairs]
    set lines {}
    foreach term [$block getBTerms] {
        if {![regexp {^revision_tap_(\d+)_(hi|lo)$} [$term getName] -> bit side]} continue
        set net [$term getNet]
        set pair [dict get $pairs $bit]
        set used ""
        foreach inst $pair {
            if {[[$inst getMaster] getName] eq "sg13g2_tie$side"} {
                set used $inst
            }
        }
        set other [lindex [lsearch -all -inline -not -exact $pair $used] 0]
        lassign [tap_geometry $pair] seam y pad jumpers
        if {[$net getWire] eq "NULL"} {
            error "revision_taps: net [$net getName] of bit $bit has no wire to its tap"
        }
        held $used $net {
            odb::dbBTerm_destroy $term
            [tie_output $used] connect $net
        }

        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath $layer ROUTED
        $encoder addPoint $seam $y
        lassign [dict get $jumpers $used] x1 y1 x2 y2
        if {$y1 != $y} {
            $encoder addPoint $x1 $y1
        }
        $encoder addPoint $x2 $y2
        $encoder end
        lappend lines [list $bit [$net getName] [$used getName] [$other getName] $seam $y \
            {*}[dict get $jumpers $used] {*}[dict get $jumpers $other]]
    }
    if {[llength $lines] != [dict size $pairs]} {
        error "revision_taps: [llength $lines] taps routed for [dict size $pairs] revision bits"
    }
    set handle [open $report w]
    puts $handle "# bit net used_cell other_cell tap_x tap_y used_jumper(x1 y1 x2 y2) other_jumper(x1 y1 x2 y2)"
    foreach line [lsort -integer -index 0 $lines] {
        puts $handle [join $line " "]
    }
    close $handle
    puts "revision_taps: [llength $lines] bits end on their taps with a Metal1 jumper to the tie cell in use"
}
