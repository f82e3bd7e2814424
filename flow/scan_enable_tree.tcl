# Tree of the scan enable, for the chip's area trial

# The scan enable drives the SCE pin of every scan flop, 5,447 loads on the chip, and
# the kit's fanout limit of 8 needs a tree under it. On the placed chip of release 3.3
# repair_design and timing repair left 943 buffers and inverters (6,430 um2) on it,
# where a tree of eight loads a buffer needs 780. Here the loads are split in halves
# by place, along the longer side each time, into groups of at most eight; each group
# gets one buffer at its centre, and the buffers are grouped so in turn until the
# driver has eight loads or fewer. place.tcl holds the tree through timing repair,
# which sizes every cell together and otherwise rebuilds it from inverters. The reset
# nets keep repair_design's trees, since it gives them more buffers for sharper edges
set block [ord::get_db_block]
set tree_min_loads 64
set tree_fanout 8
set tree_master [[ord::get_db] findMaster sg13g2_buf_1]
if {$tree_master eq "NULL"} {
    error "scan_enable_tree: no sg13g2_buf_1 in the libraries"
}

# Split items {x y object} into k groups of at most tree_fanout items
proc tree_split {items k} {
    global tree_fanout
    if {$k <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set n [llength $items]
    set k1 [expr {$k / 2}]
    set k2 [expr {$k - $k1}]
    set n1 [expr {int(round(double($n) * $k1 / $k))}]
    set n1 [expr {max($n1, $n - $tree_fanout * $k2)}]
    set n1 [expr {min($n1, $tree_fanout * $k1)}]
    return [concat [tree_split [lrange $items 0 [expr {$n1 - 1}]] $k1] \
                   [tree_split [lrange $items $n1 end] $k2]]
}

# The net: more than tree_min_loads loads, nine in ten or more of them SCE pins
set tree_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set loads {}
    set scan 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            incr scan
        }
    }
    if {[llength $loads] > $tree_min_loads && 10 * $scan >= 9 * [llength $loads]} {
        lappend tree_nets [list $net $loads]
    }
}
if {[llength $tree_nets] != 1} {
    error "scan_enable_tree: [llength $tree_nets] nets drive mostly SCE pins, where the chip has one scan enable"
}

lassign [lindex $tree_nets 0] net loads
set items {}
foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set level 0
set count 0
while {[llength $items] > $tree_fanout} {
    set groups [tree_split $items [expr {([llength $items] + $tree_fanout - 1) / $tree_fanout}]]
    set items {}
    set index 0
    foreach group $groups {
        set name scan_enable_tree_${level}_$index
        set buffer [odb::dbInst_create $block $tree_master $name]
        set output [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm X] connect $output
        set sx 0
        set sy 0
        foreach item $group {
            lassign $item x y iterm

            # Spares are held from repair, but their scan enable pins join the tree too
            set inst [$iterm getInst]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $output
            $inst setDoNotTouch $held
            incr sx $x
            incr sy $y
        }
        set cx [expr {$sx / [llength $group]}]
        set cy [expr {$sy / [llength $group]}]
        $buffer setLocation [expr {$cx - [$tree_master getWidth] / 2}] [expr {$cy - [$tree_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend items [list $cx $cy [$buffer findITerm A]]
        incr index
        incr count
    }
    incr level
}
foreach item $items {
    [lindex $item 2] connect $net
}
puts "scan_enable_tree: [$net getName], [llength $loads] loads, $count buffers in $level levels"
