# Scan chains stitched by place

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set column [ord::microns_to_dbu 40]

# Chain heads and tails of the level: chain_head and chain_tail
source flow/$::env(LEVEL)/scan.tcl

# The net on an instance's output pin, made where nothing reads it yet
proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName].scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# A net tied high, made on first use
proc tie_high {block} {
    set net [$block findNet scan_tie_high]
    if {$net eq "NULL"} {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_tie_high_cell]
        set net [odb::dbNet_create $block scan_tie_high]
        [$cell findITerm L_HI] connect $net
    }
    return $net
}

# The root of a flop's clock: back through buffers, inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return "[$cell getName]/[[$driver getMTerm] getName]"
        }
    }
    return ""
}

# Whether a flop takes the falling edge: an odd count of inverters back to its root
proc falling_edge {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            if {[string match sg13g2_inv_* $master]} {
                set inverted [expr {!$inverted}]
            }
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return $inverted
}

# Collect the scan flops with their clock roots and centres
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [clock_root $inst] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set roots [lsort -unique [lmap flop $flops {lindex $flop 1}]]
puts "scan_stitch: [llength $flops] flops on [llength $roots] clock roots: [join $roots {, }]"

# Set aside one flop a chain, away from synchronizers, in the domain that the level
# names for chain heads
set heads {}
if {[info exists scan_head_root]} {
    set pool {}
    foreach flop [lsort -integer -index 2 $flops] {
        set name [[lindex $flop 0] getName]
        if {[string match $scan_head_root [lindex $flop 1]] && ![string match *stage*_q* $name] && ![string match spare_* $name]} {
            lappend pool $flop
        }
    }
    set heads [lrange $pool 0 [expr {$chains - 1}]]
    if {[llength $heads] < $chains} {
        error "scan_stitch: [llength $heads] flops on $scan_head_root for $chains chain heads"
    }
    set flops [lmap flop $flops {if {$flop in $heads} continue; set flop}]
}

# Keep each domain together, and within it run in bands from south to north
set flops [lsort -integer -index 3 $flops]
set flops [lsort -index 1 $flops]
set per [expr {([llength $flops] + $chains - 1) / $chains}]

set lengths {}
set lockups 0
set fallings 0
set orders {}
for {set k 0} {$k < $chains} {incr k} {
    set members [lrange $flops [expr {$k * $per}] [expr {($k + 1) * $per - 1}]]

    # Snake through columns from west to east inside each domain's share
    set keyed {}
    foreach flop $members {
        lassign $flop inst root x y
        set col [expr {$x / $column}]
        lappend keyed [list $inst $root $col [expr {$col % 2 ? -$y : $y}] [falling_edge $inst]]
    }
    set keyed [lsort -integer -index 3 $keyed]
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -index 1 $keyed]

    # Move a synchronizer's first stage from the end of the chain to its start
    set tries [llength $keyed]
    while {$tries > 0 && [string match *stage1_q* [[lindex $keyed end 0] getName]]} {
        set keyed [linsert [lrange $keyed 0 end-1] 0 [lindex $keyed end]]
        incr tries -1
    }

    # Start no chain on a spare flop. Placement puts a buffer behind each scan-in pin,
    # and it can't reconnect a held cell's pin
    for {set first 0} {$first < [llength $keyed]} {incr first} {
        if {![string match spare_* [[lindex $keyed $first 0] getName]]} break
    }
    if {$first > 0 && $first < [llength $keyed]} {
        set keyed [linsert [lreplace $keyed $first $first] 0 [lindex $keyed $first]]
    }

    # Put falling-edge flops at the head of the chain, where they need no hold delay
    # behind the scan-in pin. The first takes the pin half a cycle after the tester
    # drives it, so the chain shifts in one cycle fewer than it has flops, where each
    # of them behind a rising-edge flop would cost a cycle
    set falling [lsearch -all -inline -index 4 $keyed 1]
    if {[llength $falling]} {
        set keyed [concat $falling [lsearch -all -inline -not -index 4 $keyed 1]]
        incr fallings [llength $falling]
    }

    # Otherwise start the chain on its set-aside head flop. A falling-edge head needs
    # no hold delay behind the scan-in pin, and neither needs one that counts against
    # the function mode's timing of that pin
    if {[llength $heads]} {
        lassign [lindex $heads $k] inst root x y
        set col [expr {$x / $column}]
        set entry [list $inst $root $col [expr {$col % 2 ? -$y : $y}] [falling_edge $inst]]
        if {[llength $falling]} {
            set keyed [linsert $keyed [llength $falling] $entry]
        } else {
            set keyed [linsert $keyed 0 $entry]
        }
    }

    lappend orders $keyed
}

# A synchronizer's first stage must feed its second stage and one chain flop of its
# own clock, never a lockup latch. Where a first stage is the last flop of its domain
# in a chain, swap it with a flop of the same domain that is no first stage and has
# one of its own domain behind it, in the same chain or another
proc first_stage {entry} {
    return [string match *stage1_q* [[lindex $entry 0] getName]]
}
for {set k 0} {$k < $chains} {incr k} {
    set keyed [lindex $orders $k]
    for {set i 0} {$i < [llength $keyed] - 1} {incr i} {
        set entry [lindex $keyed $i]
        set root [lindex $entry 1]
        if {![first_stage $entry] || [lindex $keyed $i+1 1] eq $root} continue
        set found 0
        for {set m 0} {$m < $chains && !$found} {incr m} {
            set other [lindex $orders $m]
            for {set j 0} {$j < [llength $other] - 1} {incr j} {
                set candidate [lindex $other $j]
                if {[lindex $candidate 1] ne $root || [lindex $other $j+1 1] ne $root} continue
                if {[first_stage $candidate] || [lindex $candidate 4] || ($m == $k && $j == $i)} continue
                if {$m == $k} {
                    lset keyed $j $entry
                    lset keyed $i $candidate
                } else {
                    lset other $j $entry
                    lset orders $m $other
                    lset keyed $i $candidate
                }
                set found 1
                break
            }
        }
        if {!$found} {
            error "scan_stitch: no place for [[lindex $entry 0] getName] away from a lockup latch"
        }
    }
    lset orders $k $keyed
}

for {set k 0} {$k < $chains} {incr k} {
    set keyed [lindex $orders $k]

    # Stitch from the head over SCD and Q, with a lockup latch where the clock root
    # changes, since the two trees are not balanced against each other. A falling-edge
    # flop needs none after it, since its output changes half a cycle ahead
    set previous [chain_head $block $k]
    set previous_root ""
    set previous_inst ""
    foreach flop $keyed {
        lassign $flop inst root
        if {$previous_root ne "" && $root ne $previous_root && ![falling_edge $previous_inst]} {
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] \
                "scan_lockup_${k}_$lockups"]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect [tie_high $block]
            set previous [output_net $block $latch Q]
            incr lockups
        }
        set pin [$inst findITerm SCD]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $previous

        # Continue from the flop's own scan buffer where the level gives it one
        if {[info exists scan_outputs] && [dict exists $scan_outputs [$inst getName]]} {
            set previous [dict get $scan_outputs [$inst getName]]
        } else {
            set previous [output_net $block $inst Q]
        }
        set previous_root $root
        set previous_inst $inst
    }
    chain_tail $block $k $previous
    lappend lengths [llength $keyed]
}
puts "scan_stitch: $chains chains of [join $lengths {, }] flops, $lockups lockup latches, $fallings falling-edge flops at chain heads"
