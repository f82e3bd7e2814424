# ECO stage

set build $::env(BUILD)
set work $build/eco
set modes $::env(MODES)
set corners $::env(ECO_CORNERS)
set rounds $::env(ECO_ROUNDS)
file delete -force $work
file mkdir $work $build/reports
file delete $build/eco.def
file copy -force $build/route.odb $build/eco.odb
set ::env(ECO_DB) $build/eco.odb
unset -nocomplain ::env(CORNERS)

# Run one session of a mode at a corner, and read back what it judged. Its log
# holds the router's output
proc session {step mode corner repair} {
    global build work
    set ::env(ECO_STEP) $step
    set ::env(MODE) $mode
    set ::env(CORNER) $corner
    set ::env(ECO_REPAIR) $repair
    set log $build/eco_${step}_${mode}_$corner.log
    if {[catch {exec {*}$::env(PNR) -log $log flow/eco_judge.tcl > /dev/null 2>@1} message]} {
        error "eco: the session $step $mode $corner failed, see $log: $message"
    }
    set handle [open $log]
    foreach line [split [read $handle] \n] {
        if {[string match "eco: *" $line]} {
            puts $line
        }
    }
    close $handle
    set result $work/${step}_${mode}_$corner.dict
    if {![file exists $result]} {
        error "eco: the session $step $mode $corner wrote no figures, see $log"
    }
    set handle [open $result]
    set figures [read $handle]
    close $handle
    return $figures
}

# Judge every mode at every corner, each in a session of its own
proc judge {step} {
    global modes corners
    set all {}
    foreach mode $modes {
        foreach corner $corners {
            lappend all [session $step $mode $corner 0]
        }
    }
    return $all
}

# Count what is left to repair
proc left_count {all} {
    set count 0
    foreach figures $all {
        incr count [llength [dict get $figures left]]
    }
    return $count
}

# Judge the routed layout, then repair each mode and corner that misses and judge
# again, for a bounded number of rounds
set before [judge judge0]
set after $before
set repaired {}
for {set round 1} {$round <= $rounds && [left_count $after]} {incr round} {
    puts "eco: round $round, [left_count $after] violations to repair"
    foreach figures $after {
        if {![llength [dict get $figures left]]} continue
        set mode [dict get $figures mode]
        set corner [dict get $figures corner]
        session repair$round $mode $corner 1
        lappend repaired $work/repair${round}_${mode}_$corner.changes
    }
    set after [judge judge$round]
}
set judged [llength $after]

# Gather the changes in the order that the sessions made them. The last session
# that routed tells what routing leaves
set changes {}
set editing 0
set routing_left 0
foreach file $repaired {
    if {![file exists $file]} continue
    set handle [open $file]
    set lines [lsearch -all -inline -not [split [string trim [read $handle]] \n] {}]
    close $handle
    set routing [lsearch -inline -index 0 $lines routing]
    set routing_left [expr {$routing eq "" ? 0 : [lindex $routing 1] + [lindex $routing 2]}]
    set edits [lsearch -all -inline -not -index 0 $lines routing]
    if {[llength $edits]} {
        incr editing
    }
    lappend changes {*}$edits
}

# Take each item left once, with its worst figure and where it misses
proc worst_items {all key} {
    set worst [dict create]
    set places [dict create]
    foreach figures $all {
        foreach item [dict get $figures $key] {
            lassign $item kind object severity figure reason
            set name [list $kind $object]
            dict lappend places $name "[dict get $figures mode] [dict get $figures corner]"
            if {![dict exists $worst $name] || $severity < [lindex [dict get $worst $name] 0]} {
                dict set worst $name [list $severity $figure $reason]
            }
        }
    }
    dict for {name entry} $worst {
        dict set worst $name [list {*}$entry [dict get $places $name]]
    }
    return $worst
}
proc list_items {report title worst} {
    if {![dict size $worst]} return
    puts $report "\n$title"
    dict for {name entry} $worst {
        lassign $name kind object
        lassign $entry severity figure reason places
        set where [expr {[llength $places] == $::judged ? "every mode and corner" : [join $places {, }]}]
        puts $report "  $kind $object: $figure[expr {$reason eq "" ? "" : ", $reason"}], in $where"
    }
}

# Write the report: the changes by kind, slack and limits before and after, and
# what the stage leaves to other hands
set report [open $build/reports/eco_changes.rpt w]
set left_items [worst_items $after left]
set left [expr {[dict size $left_items] + $routing_left}]
set kept_items [worst_items $after kept]
set kept [dict size $kept_items]
if {![llength $changes] && !$left} {
    puts $report "eco: no change; every mode and corner met before the stage"
} elseif {![llength $changes]} {
    puts $report "eco: no change; $left violations left that the stage could not repair"
} else {
    puts $report "eco: [llength $changes] changes in $editing sessions, $left violations left"
}
if {$kept} {
    puts $report "eco: $kept items not repairable here, listed at the end"
}
if {$routing_left} {
    puts $report "\nRouting left $routing_left violations and antenna breaks: see [lindex $routing 3]"
}
foreach {kind title} {added "Cells added" resized "Cells resized" moved "Cells moved" removed "Cells removed"
        rerouted "Nets routed again"} {
    set lines [lsearch -all -inline -index 0 $changes $kind]
    if {![llength $lines]} continue
    puts $report "\n$title"
    foreach line $lines {
        switch $kind {
            added { lassign $line - name master x y nets
                    puts $report [format "  %s %s at %.2f %.2f um, nets %s" $name $master $x $y [join $nets " "]] }
            resized { lassign $line - name old new
                    puts $report "  $name $old -> $new" }
            moved { lassign $line - name master dx dy
                    puts $report [format "  %s %s by %.2f %.2f um" $name $master $dx $dy] }
            removed { lassign $line - name master
                    puts $report "  $name $master" }
            rerouted { puts $report "  [lindex $line 1]" }
        }
    }
}

puts $report "\nBefore and after the stage (slack in ns, violations of slew, capacitance and fanout)\n"
set format "%-8s %-5s %9s %9s %9s %9s %11s %11s %11s"
puts $report [format $format mode corner setup setup hold hold slew cap fanout]
puts $report [format $format "" "" before after before after "before/after" "before/after" "before/after"]
foreach first $before second $after {
    puts $report [format $format [dict get $first mode] [dict get $first corner] \
        [dict get $first setup] [dict get $second setup] [dict get $first hold] [dict get $second hold] \
        [dict get $first slew]/[dict get $second slew] [dict get $first capacitance]/[dict get $second capacitance] \
        [dict get $first fanout]/[dict get $second fanout]]
}

list_items $report "Violations left (worst figure)" $left_items
list_items $report "Not repairable here (worst figure)" $kept_items
close $report

# Write the layout for the final stage
set ::env(WRITE_DB) $build/eco.odb
if {[catch {exec {*}$::env(PNR) -log $build/eco_def.log flow/write_def.tcl > /dev/null 2>@1} message]} {
    error "eco: the DEF was not written, see $build/eco_def.log: $message"
}
puts "eco: [llength $changes] changes, $kept items not repairable here, see $build/reports/eco_changes.rpt"
if {$left} {
    puts "eco: $left violations left"
} else {
    puts "eco: 0 violations left"
}
