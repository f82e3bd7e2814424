# Launch flops of the forwarded outputs

# Each forwarded output's launch flop is fixed in the port band in front of its pad,
# so that only a short wire and the delay chain lie between flop and pad. The chain
# grows from the fast corner to the slow one as the clock tree does, where a long wire
# behind the flop's weak output grows faster and eats the window at the slow corner
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 10]

# Read the rows: sites, height and orientation by row
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set origin_x [[$first_row getBBox] xMin]
set origin_y [tcl::mathfunc::min {*}[dict keys $row_orient]]

proc snap {value origin step} {
    expr {$origin + round(double($value - $origin) / $step) * $step}
}

# Read the flops that the modes' queries found
set launch {}
foreach path $::env(LAUNCH_FLOPS) {
    set list [open $path]
    foreach line [split [read $list] "\n"] {
        if {[llength $line] == 4} {
            lappend launch $line
        }
    }
    close $list
}
if {![llength $launch]} {
    error "launch_flops: no forwarded output in $::env(LAUNCH_FLOPS)"
}

# Set each flop down at the core's edge facing its pad, at the pad's c2p pin, and slide
# it along the edge where an earlier one stands
set taken {}
foreach entry $launch {
    lassign $entry port clock name pin
    set inst [$block findInst $name]
    set c2p [$block findITerm $pin]
    if {$inst eq "NULL" || $c2p eq "NULL"} {
        error "launch_flops: no flop $name or pad pin $pin in the database"
    }
    if {[$inst getPlacementStatus] eq "FIRM"} {
        error "launch_flops: $name launches $port and another forwarded output"
    }
    set width [[$inst getMaster] getWidth]
    set pin_box [$c2p getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set pad_box [[$c2p getInst] getBBox]
    set cx [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
    set cy [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
    if {$cx < [$core xMin]} {
        set side west
        set x [expr {[$core xMin] + $inset}]
        set y [expr {$py - $row_height / 2}]
    } elseif {$cx > [$core xMax]} {
        set side east
        set x [expr {[$core xMax] - $inset - $width}]
        set y [expr {$py - $row_height / 2}]
    } elseif {$cy < [$core yMin]} {
        set side south
        set x [expr {$px - $width / 2}]
        set y [expr {[$core yMin] + $inset}]
    } else {
        set side north
        set x [expr {$px - $width / 2}]
        set y [expr {[$core yMax] - $inset - $row_height}]
    }
    set x [snap $x $origin_x $site_width]
    set y [snap $y $origin_y $row_height]

    # Try the spot, then one site or row further each way along the edge
    set placed 0
    for {set step 0} {$step < 40 && !$placed} {incr step} {
        set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2)}]
        set tx [expr {$side in {south north} ? $x + $shift * $site_width : $x}]
        set ty [expr {$side in {west east} ? $y + $shift * $row_height : $y}]
        if {![dict exists $row_orient $ty]} continue
        set clear 1
        foreach box $taken {
            lassign $box lx ly ux uy
            if {$tx < $ux && $lx < $tx + $width && $ty < $uy && $ly < $ty + $row_height} {
                set clear 0
                break
            }
        }
        if {!$clear} continue
        $inst setOrient [dict get $row_orient $ty]
        $inst setLocation $tx $ty
        $inst setPlacementStatus FIRM
        lappend taken [list $tx $ty [expr {$tx + $width}] [expr {$ty + $row_height}]]
        set placed 1
        set reach [expr {abs($tx + $width / 2 - $px) + abs($ty + $row_height / 2 - $py)}]
        puts [format "launch_flops: %s fixed at (%.2f, %.2f) on the %s edge, %.1f um from %s" $name \
            [ord::dbu_to_microns $tx] [ord::dbu_to_microns $ty] $side [ord::dbu_to_microns $reach] $pin]
    }
    if {!$placed} {
        error "launch_flops: no room for $name in front of $pin"
    }
}
puts "launch_flops: [llength $launch] launch flops fixed in the port bands"
