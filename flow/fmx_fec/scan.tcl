# Codec partition chain ends

# Chains run in bands from south to north: each takes the scan_in port at its height
set heights {}
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
    set box [[lindex [[$block findBTerm "scan_in\[$k\]"] getBPins] 0] getBBox]
    lappend heights [list $k [$box yMin]]
}
set scan_ports [lmap pair [lsort -integer -index 1 $heights] {lindex $pair 0}]

proc chain_head {block k} {
    set bterm [$block findBTerm "scan_in\[[lindex $::scan_ports $k]\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

# The RTL ties each scan output low through a buffer: the chain's last flop drives
# that buffer instead, and the tie cell goes once nothing reads it
proc chain_tail {block k net} {
    set port "scan_out\[[lindex $::scan_ports $k]\]"
    set driver [[[$block findBTerm $port] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        error "scan_stitch: nothing drives $port"
    }
    set input [[$driver getInst] findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
    set loads [$tie getITerms]
    if {[llength $loads] == 1 && [llength [$tie getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex $loads 0] getInst]
        odb::dbNet_destroy $tie
    }
}
