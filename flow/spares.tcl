# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set reach [ord::microns_to_dbu 150]
source $::env(BUILD)/floorplan_figures.tcl

# Read the rows by height, each with its runs of sites
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set origin_x [[[lindex [$block getRows] 0] getBBox] xMin]
set origin_y [lindex [lsort -integer [dict keys $rows]] 0]

# Collect what a spare may not overlap: macros with their halos, blockages and the
# cells fixed before it, such as the launch flops in the port bands
set obstacles {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[[$inst getMaster] isCore] && [$inst getPlacementStatus] in {FIRM LOCKED}} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# Whether a box of whole rows lies on rows and clear of every obstacle
proc free {box} {
    global rows row_height obstacles
    lassign $box x0 y0 x1 y1
    for {set y $y0} {$y < $y1} {incr y $row_height} {
        if {![dict exists $rows $y]} { return 0 }
        set inside 0
        foreach run [dict get $rows $y] {
            if {[lindex $run 0] <= $x0 && $x1 <= [lindex $run 1]} { set inside 1 }
        }
        if {!$inside} { return 0 }
    }
    foreach obstacle $obstacles {
        if {[overlaps $box $obstacle]} { return 0 }
    }
    return 1
}

# Offsets to try around a target, nearest first, four sites and one row a step
set offsets {}
set columns [expr {$reach / (4 * $site_width)}]
set levels [expr {$reach / $row_height}]
for {set i -$columns} {$i <= $columns} {incr i} {
    for {set j -$levels} {$j <= $levels} {incr j} {
        set dx [expr {$i * 4 * $site_width}]
        set dy [expr {$j * $row_height}]
        lappend offsets [list $dx $dy [expr {hypot($dx, $dy)}]]
    }
}
set offsets [lsort -real -index 2 $offsets]

# The lower-left corner of the free spot nearest a target for a box of this size.
# A spare keeps two sites clear of its neighbours so that the legaliser can pass
proc find_spot {x y width height} {
    global offsets site_width row_height origin_x origin_y obstacles
    set gap [expr {2 * $site_width}]
    set x0 [expr {$origin_x + round(double($x - $width / 2 - $origin_x) / $site_width) * $site_width}]
    set y0 [expr {$origin_y + round(double($y - $height / 2 - $origin_y) / $row_height) * $row_height}]
    foreach offset $offsets {
        lassign $offset dx dy
        set box [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x0 + $dx + $width}] [expr {$y0 + $dy + $height}]]
        if {[free $box]} {
            lassign $box lx ly ux uy
            lappend obstacles [list [expr {$lx - $gap}] $ly [expr {$ux + $gap}] $uy]
            return [list $lx $ly]
        }
    }
    return {}
}

# Set an instance down on its row, fixed (FIRM is what the database calls DEF's FIXED),
# or mirrored left to right
proc put {inst x y {mirror 0}} {
    global rows
    set orient [lindex [dict get $rows $y] 0 2]
    if {$mirror} {
        set orient [dict get {R0 MY MX R180} $orient]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Lay out one cluster: the widest cells first, each on the row that is shortest so far
set mix {}
set mix_area 0.0
foreach {name count} $::env(SPARE_MIX) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name"
    }
    for {set k 0} {$k < $count} {incr k} {
        lappend mix [list $master [$master getWidth]]
    }
    set mix_area [expr {$mix_area + $count * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
if {abs($mix_area - $spare_cluster_area) > 0.01} {
    error [format "spares: a cluster of SPARE_MIX covers %.2f um2, the floorplan counted %.2f um2" $mix_area $spare_cluster_area]
}
set lengths [lrepeat $::env(SPARE_ROWS) 0]
set layout {}
set index 0
foreach cell [lsort -integer -decreasing -index 1 $mix] {
    lassign $cell master width
    set shortest 0
    for {set r 1} {$r < [llength $lengths]} {incr r} {
        if {[lindex $lengths $r] < [lindex $lengths $shortest]} { set shortest $r }
    }
    lappend layout [list $index $master $shortest [lindex $lengths $shortest]]
    lset lengths $shortest [expr {[lindex $lengths $shortest] + $width}]
    incr index
}
set cluster_width [tcl::mathfunc::max {*}$lengths]
set cluster_height [expr {$::env(SPARE_ROWS) * $row_height}]

# Count the inputs that a cluster ties low: every gate input and each flop's D. No tie
# cell drives more than the kit's fanout of 8, so the mix needs a tie-low cell for
# each 8 of them
set tie_fanout 8
set tied_inputs 0
set tie_lows 0
foreach cell $layout {
    set master [lindex $cell 1]
    set name [$master getName]
    if {$name eq "sg13g2_tielo"} {
        incr tie_lows
    } elseif {[string match sg13g2_sdf* $name]} {
        incr tied_inputs
    } elseif {![regexp {^sg13g2_(tie|antenna)} $name]} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr tied_inputs
            }
        }
    }
}
set needed [expr {($tied_inputs + $tie_fanout - 1) / $tie_fanout}]
if {$tie_lows != $needed} {
    error "spares: a cluster ties $tied_inputs inputs low, which need $needed tie-low cells of $tie_fanout loads, and SPARE_MIX has $tie_lows"
}
puts "spares: $tied_inputs inputs a cluster on $tie_lows tie-low cells"

# Flops of the level with their clock roots, centres and resets
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock net of a flop, back through buffers and clock gates. Inverters stay, so
# that a spare takes the same edge as its neighbour
proc clock_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp} $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return $net
}

proc tied {net} {
    if {$net eq "NULL"} { return 1 }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

# Flops fixed before the spares stand alone in front of their pads. A spare that took
# the clock of one would join a chain far from the rest of its domain
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
    set reset [$inst findITerm RESET_B]
    set reset_net [expr {$reset eq "NULL" ? "NULL" : [$reset getNet]}]
    lappend flops [list $inst [clock_net $inst] [tied $reset_net] $reset_net {*}[centre $inst]]
}
puts "spares: [llength $flops] flops to take clocks and resets from"

# The nearest flop to a point, of any clock or of one clock with a reset from logic
proc nearest_flop {x y {clock ""}} {
    global flops
    set best ""
    set distance Inf
    foreach flop $flops {
        lassign $flop inst net tied reset fx fy
        if {$clock ne "" && ($net ne $clock || $tied)} continue
        set d [expr {hypot($fx - $x, $fy - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $flop
        }
    }
    return $best
}

# The scan enable is named as a net, or as the pin that drives it
if {[regexp {^(.*)/([^/]+)$} $::env(SCAN_ENABLE) -> driver pin]} {
    set scan_enable [[[$block findInst $driver] findITerm $pin] getNet]
} else {
    set scan_enable [$block findNet $::env(SCAN_ENABLE)]
}

# Build a cluster at a spot: inputs on its tie-low cells, outputs open, and flops on
# the clock and reset of their nearest neighbour. The first tie-low net keeps the
# name spare_<cluster>_lo, and the others are numbered after it
proc build_cluster {name x y} {
    global block layout row_height scan_enable tie_fanout
    set ties {}
    set cells {}
    foreach cell $layout {
        lassign $cell index master row offset
        set short [regsub {^sg13g2_} [$master getName] {}]
        set inst [odb::dbInst_create $block $master spare_${name}_${index}_$short]
        put $inst [expr {$x + $offset}] [expr {$y + $row * $row_height}]
        lappend cells $inst
        if {[$master getName] eq "sg13g2_tielo"} {
            set suffix [expr {[llength $ties] ? "_[llength $ties]" : ""}]
            set net [odb::dbNet_create $block spare_${name}_lo$suffix]
            [$inst findITerm L_LO] connect $net
            lappend ties [list $net {*}[centre $inst]]
        }
    }

    # Collect the inputs to tie, with the flops' clocks and resets taken on the way
    set inputs {}
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(tie|antenna)} $master]} continue
        if {[string match sg13g2_sdf* $master]} {
            lassign [centre $inst] fx fy
            set neighbour [nearest_flop $fx $fy]
            set clock [lindex $neighbour 1]
            set reset [nearest_flop $fx $fy $clock]
            if {$reset eq ""} {
                error "spares: no flop on [$clock getName] with a reset near [$inst getName]"
            }
            [$inst findITerm CLK] connect $clock
            [$inst findITerm RESET_B] connect [lindex $reset 3]
            [$inst findITerm SCE] connect $scan_enable
            lappend inputs [list [$inst findITerm D] {*}[centre $inst]]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
                lappend inputs [list $iterm {*}[centre $inst]]
            }
        }
    }

    # Put each input on the nearest tie-low cell that has room, from the west
    set loads [lrepeat [llength $ties] 0]
    foreach input [lsort -integer -index 1 $inputs] {
        lassign $input iterm ix iy
        set best -1
        set distance Inf
        for {set t 0} {$t < [llength $ties]} {incr t} {
            if {[lindex $loads $t] >= $tie_fanout} continue
            lassign [lindex $ties $t] net tx ty
            set d [expr {abs($tx - $ix) + abs($ty - $iy)}]
            if {$d < $distance} {
                set distance $d
                set best $t
            }
        }
        if {$best < 0} {
            error "spares: cluster $name has no tie-low cell with room for [[$iterm getInst] getName]"
        }
        $iterm connect [lindex $ties $best 0]
        lset loads $best [expr {[lindex $loads $best] + 1}]
    }
}

# Centres of the standard cells whose names match a pattern, in so many groups along
# the wider side of their spread
proc unit_centres {pattern count} {
    global block
    set points {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        lappend points [centre $inst]
    }
    if {[llength $points] < $count} {
        error "spares: $pattern matches [llength $points] cells"
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set size [expr {double([llength $points]) / $count}]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        set group [lrange $points [expr {int($k * $size)}] [expr {int(($k + 1) * $size) - 1}]]
        set sx 0
        set sy 0
        foreach point $group {
            incr sx [lindex $point 0]
            incr sy [lindex $point 1]
        }
        lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    return $centres
}

# Count the standard cells on a 50 um grid, for spreading the remaining clusters
set bin [ord::microns_to_dbu 50]
set bins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    lassign [centre $inst] cx cy
    if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
    dict incr bins [list [expr {$cx / $bin}] [expr {$cy / $bin}]]
}

# The occupied grid square farthest from every cluster so far
proc farthest {placed} {
    global bins bin
    set best ""
    set distance -1
    dict for {key count} $bins {
        if {$count < 20} continue
        set x [expr {([lindex $key 0] + 0.5) * $bin}]
        set y [expr {([lindex $key 1] + 0.5) * $bin}]
        set nearest Inf
        foreach point $placed {
            set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
        }
        if {$nearest > $distance} {
            set distance $nearest
            set best [list [expr {round($x)}] [expr {round($y)}]]
        }
    }
    return $best
}

# Place the clusters in the floorplan's order: fixed targets, then units, then spread
set placed {}
set records {}
set unit_queue [dict create]
foreach cluster $spare_clusters {
    lassign $cluster name region pattern x y
    if {$x ne ""} {
        set target [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
    } elseif {$region eq "unit"} {
        if {![dict exists $unit_queue $pattern]} {
            set count [llength [lsearch -all -index 2 $spare_clusters $pattern]]
            dict set unit_queue $pattern [unit_centres $pattern $count]
        }
        set target [lindex [dict get $unit_queue $pattern] 0]
        dict set unit_queue $pattern [lrange [dict get $unit_queue $pattern] 1 end]
    } else {
        set target [farthest $placed]
    }
    lassign $target tx ty
    set spot [find_spot $tx $ty $cluster_width $cluster_height]
    if {![llength $spot]} {
        error [format "spares: no room for cluster %s within %.0f um of (%.1f, %.1f)" $name \
            [ord::dbu_to_microns $reach] [ord::dbu_to_microns $tx] [ord::dbu_to_microns $ty]]
    }
    lassign $spot sx sy
    build_cluster $name $sx $sy
    lappend placed [list [expr {$sx + $cluster_width / 2}] [expr {$sy + $cluster_height / 2}]]
    lappend records [list $name $region $pattern {*}[lmap value [list $tx $ty $sx $sy $cluster_width $cluster_height] {
        format %.3f [ord::dbu_to_microns $value]}] [llength $layout]]
}
if {[llength $records] != [llength $spare_clusters]} {
    error "spares: [llength $records] clusters placed, the floorplan planned [llength $spare_clusters]"
}
puts [format "spares: %d clusters of %d cells, %.0f um2 each, %.1f x %.1f um" [llength $records] [llength $layout] \
    $mix_area [ord::dbu_to_microns $cluster_width] [ord::dbu_to_microns $cluster_height]]

# Write the plan that the floorplan check compares with
set plan [open $::env(BUILD)/spares_plan.csv w]
puts $plan "cluster,region,unit,target_x,target_y,x,y,width,height,cells"
foreach record $records {
    puts $plan [join $record ,]
}
close $plan

# Revision bits: each bit's two tie cells abut next to the load of the one in use,
# the one on the east mirrored, so that both outputs face the seam between them. The
# routed bit ends on a tap at the seam, from which a Metal1 jumper reaches either
# output (flow/revision_taps.tcl)
set revision [dict create]
foreach inst [$block getInsts] {
    if {![string match *u_revision* [$inst getName]]} continue
    if {![regexp {g_bit\\?\[(\d+)\\?\]} [$inst getName] -> bit]} continue
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tiehi" || $master eq "sg13g2_tielo"} {
        dict lappend revision $bit $inst
    }
}
if {![dict size $revision]} {
    puts "spares: no revision tie cells under u_revision, none placed"
}
dict for {bit pair} $revision {
    if {[llength $pair] != 2} {
        error "spares: revision bit $bit has [llength $pair] tie cells, not a high and a low one"
    }
    set used ""
    foreach inst $pair {
        set pin [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used $inst
            set used_net $net
        }
    }
    if {$used eq ""} {
        error "spares: neither tie cell of revision bit $bit drives a load"
    }
    set other [lindex $pair [expr {1 - [lsearch -exact $pair $used]}]]

    # Find the load of the tie cell in use, a cell or else a port
    set load ""
    foreach iterm [$used_net getITerms] {
        if {[$iterm getInst] ne $used} {
            set load [centre [$iterm getInst]]
            break
        }
    }
    if {$load eq ""} {
        set box [[lindex [[lindex [$used_net getBTerms] 0] getBPins] 0] getBBox]
        set load [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    set width [expr {[[$used getMaster] getWidth] + [[$other getMaster] getWidth]}]
    set spot [find_spot {*}$load $width $row_height]
    if {![llength $spot]} {
        error "spares: no room for revision bit $bit next to its load"
    }
    lassign $spot sx sy
    put $used $sx $sy
    put $other [expr {$sx + [[$used getMaster] getWidth]}] $sy 1
    foreach inst $pair {
        $inst setDoNotTouch 1
    }
    $used_net setDoNotTouch 1
}
if {[dict size $revision]} {
    puts "spares: [dict size $revision] revision bits placed in pairs"
}

# Hold the spares as they are through repair, hold fixing and the tree, once the
# chains are stitched, since a held cell takes no new connection. The flags live in
# the database, which every later stage reads
proc protect_spares {} {
    set cells 0
    set nets 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setDoNotTouch 1
            incr cells
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[string match spare_* [$net getName]]} {
            $net setDoNotTouch 1
            incr nets
        }
    }
    puts "spares: $cells cells and $nets nets held"
}
global_connect
