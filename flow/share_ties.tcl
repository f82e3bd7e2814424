# Shared tie cells

# repair_design gives every constant pin a tie cell of its own, and most of them
# hold the SRAMs' test, byte-mask and unused data pins (RSZ-9912). Neighbouring
# pins share one again, up to the kit's fanout limit, and the shared nets are kept
# from later repairs. Spares and the revision's cells keep their own
set block [ord::get_db_block]
set group_size 8
set group_span [ord::microns_to_dbu 30]
set row_band [ord::microns_to_dbu 20]
set removed 0
set kept 0

proc tie_load_order {band a b} {
    set ya [expr {[lindex $a 1] / $band}]
    set yb [expr {[lindex $b 1] / $band}]
    if {$ya != $yb} {
        return [expr {$ya - $yb}]
    }
    return [expr {[lindex $a 0] - [lindex $b 0]}]
}

foreach {master pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    # Collect ties with a single load
    set loads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[string match spare_* [$inst getName]] || [string match *u_revision* [$inst getName]]} continue
        if {[$inst isFixed] || [$inst isDoNotTouch]} continue
        set output [$inst findITerm $pin]
        set net [$output getNet]
        if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
        set others [lsearch -all -inline -not -exact [$net getITerms] $output]
        if {[llength $others] != 1} continue
        set load [lindex $others 0]
        set place [$load getAvgXY]
        if {![lindex $place 0]} {
            set box [[$load getInst] getBBox]
            set place [list 1 [$box xMin] [$box yMin]]
        }
        lappend loads [list [lindex $place 1] [lindex $place 2] $load $inst $net]
    }

    # Walk them row band by row band, and keep the first tie of each group
    set loads [lsort -command [list tie_load_order $row_band] $loads]
    set group {}
    foreach load [concat $loads [list {}]] {
        set full [expr {[llength $group] == $group_size}]
        set far [expr {$load ne {} && [llength $group]
                       && (abs([lindex $load 0] - [lindex $group 0 0]) > $group_span
                           || abs([lindex $load 1] - [lindex $group 0 1]) > $group_span)}]
        if {[llength $group] && ($load eq {} || $full || $far)} {
            set shared [lindex $group 0 4]
            foreach member [lrange $group 1 end] {
                lassign $member x y iterm inst net
                $iterm disconnect
                $iterm connect $shared
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
            }
            $shared setDoNotTouch 1
            incr kept
            set group {}
        }
        if {$load ne {}} {
            lappend group $load
        }
    }
}
puts "share_ties: $kept tie cells now serve the loads of [expr {$kept + $removed}], $removed removed"
