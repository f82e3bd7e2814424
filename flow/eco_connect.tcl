# Connections of a metal-only change

source flow/common.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]

# Note where every cell is, to show afterwards that none was added, removed or moved
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Apply the assignment's edits: new nets, then pins taken off and put on nets
set edits [open $::env(ECO_EDITS)]
set counts [dict create create_net 0 disconnect 0 connect 0]
while {[gets $edits line] >= 0} {
    set words [split [string trim $line] " "]
    set action [lindex $words 0]
    switch -- $action {
        create_net {
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} {
                error "eco_connect: net $name exists already"
            }
            odb::dbNet_create $block $name
        }
        disconnect - connect {
            lassign [lrange $words 1 3] inst_name pin_name net_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "eco_connect: no cell $inst_name"
            }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} {
                error "eco_connect: no pin $pin_name on $inst_name"
            }
            # Spares and the revision's cells are held against repair: lift the hold for the edit alone
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            set old_net [$iterm getNet]
            set old_held [expr {$old_net ne "NULL" && [$old_net isDoNotTouch]}]
            if {$old_held} {
                $old_net setDoNotTouch 0
            }
            if {$action eq "disconnect"} {
                $iterm disconnect
            } else {
                set net [$block findNet $net_name]
                if {$net eq "NULL"} {
                    error "eco_connect: no net $net_name"
                }
                if {[$iterm getNet] ne "NULL"} {
                    error "eco_connect: $inst_name/$pin_name is still on [[$iterm getNet] getName]"
                }
                set net_held [$net isDoNotTouch]
                $net setDoNotTouch 0
                $iterm connect $net
                $net setDoNotTouch $net_held
            }
            if {$old_held} {
                $old_net setDoNotTouch 1
            }
            $inst setDoNotTouch $held
        }
        default {
            error "eco_connect: unknown edit: $line"
        }
    }
    dict incr counts $action
}
close $edits
puts "eco_connect: [dict get $counts create_net] nets created, [dict get $counts disconnect] pins taken off,\
    [dict get $counts connect] pins connected"

# Stop if any cell was added, removed, moved, turned or resized
set after 0
foreach inst [$block getInsts] {
    incr after
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "eco_connect: cell $name was added"
    }
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        error "eco_connect: cell $name was changed"
    }
}
if {$after != [dict size $before]} {
    error "eco_connect: [expr {[dict size $before] - $after}] cells were removed"
}
puts "eco_connect: $after cells, none added, removed, moved or resized"

write_db $::env(ECO_BUILD)/connect.odb
write_def $::env(ECO_BUILD)/connect.def
