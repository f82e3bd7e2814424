# Floorplan checks in the flow

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set faults 0

# Macros inside the core, on the grid, unrotated and apart
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "check: macro $name lies outside the core"
        incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "check: macro $name is off the manufacturing grid"
        incr faults
    }
    if {[$inst getOrient] ni {R0 MX}} {
        puts "check: macro $name is turned to [$inst getOrient]"
        incr faults
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
            [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            puts "check: macros $name and [$other getName] overlap"
            incr faults
        }
    }
    lappend macros $inst
}

# Every supply pin on a supply net
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            if {$open < 10} {
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
            incr open
        }
    }
}
incr faults $open

if {$faults} {
    error "check: $faults floorplan faults"
}
puts "check: [llength $macros] macros legal, every supply pin connected"
