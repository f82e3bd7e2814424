# Chip additions before global routing

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set gap [expr {5 * [$block getDbUnitsPerMicron]}]

# Put a diode just outside a macro's edge next to a pin, or beside a cell's pin
proc add_diode {net box edge name} {
    global block diode gap
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$edge ne "NULL"} {
        set distances [list \
            [expr {$x - [$edge xMin]}] [expr {[$edge xMax] - $x}] [expr {$y - [$edge yMin]}] [expr {[$edge yMax] - $y}]]
        set side [lsearch $distances [tcl::mathfunc::min {*}$distances]]
        switch $side {
            0 { set x [expr {[$edge xMin] - $gap - [$diode getWidth]}] }
            1 { set x [expr {[$edge xMax] + $gap}] }
            2 { set y [expr {[$edge yMin] - $gap - [$diode getHeight]}] }
            3 { set y [expr {[$edge yMax] + $gap}] }
        }
    }
    set inst [odb::dbInst_create $block $diode $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

# The codec block is seen through an abstract without antenna values, so the long
# wires that cross its edge are never checked against the gates at either end. Put a
# diode beside each of its inputs, and beside each gate that one of its outputs drives
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match RM_* [[$inst getMaster] getName]]} continue
    set edge [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isInputSignal]} {
            add_diode $net [$iterm getBBox] $edge block_diode_$count
            incr count
            continue
        }
        foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} continue
            add_diode $net [$load getBBox] NULL block_diode_$count
            incr count
        }
    }
}
puts "route: $count diodes at the codec block's edges"
