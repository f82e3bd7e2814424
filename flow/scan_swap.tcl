# Scan flops in place of plain ones

set block [ord::get_db_block]
set db [ord::get_db]
set swaps {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
# The scan enable is named as a net, or as the pin that drives it
if {[regexp {^(.*)/([^/]+)$} $::env(SCAN_ENABLE) -> driver pin]} {
    set scan_enable [[[$block findInst $driver] findITerm $pin] getNet]
} else {
    set scan_enable [$block findNet $::env(SCAN_ENABLE)]
}
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net $::env(SCAN_ENABLE)"
}

# Collect first, since the loop below replaces instances
set plain {}
foreach inst [$block getInsts] {
    if {[dict exists $swaps [[$inst getMaster] getName]]} {
        lappend plain $inst
    }
}

# Move every connection to a scan flop of the same name, enable on the scan net
foreach inst $plain {
    set name [$inst getName]
    set master [$db findMaster [dict get $swaps [[$inst getMaster] getName]]]
    set scan [odb::dbInst_create $block $master "$name.scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
}
puts "scan_swap: [llength $plain] flops swapped"
