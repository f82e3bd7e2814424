# Codec partition inputs

# The level above sees this block through an abstract without antenna values, so its
# long wires into the block's pins are never checked against the gates in here. A
# diode on each input net, next to its pin, protects those gates
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set core [$block getCoreArea]
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]

    # Put the diode just inside the core opposite the pin; legalising moves it to a row
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$diode getHeight])}]
    set inst [odb::dbInst_create $block $diode input_diode_$count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr count
}
puts "route: $count diodes at the block's inputs"
