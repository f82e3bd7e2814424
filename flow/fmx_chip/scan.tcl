# Chip chain ends

# The pin of a pad cell, found by the pad's instance name
proc pad_pin {block pad pin} {
    foreach inst [$block getInsts] {
        if {[string match "$pad.*" [$inst getName]] && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return [$inst findITerm $pin]
        }
    }
    error "scan_stitch: no pad $pad"
}

# Chains enter at pix_data[k]; chains 12 to 15 pass through the codec block, whose
# own chains the RTL joins to pix_data[15:12] and fiber_data[15:12]
proc chain_head {block k} {
    return [[pad_pin $block u_pad_pix_data_$k p2c] getNet]
}

# In test mode a mux puts the chain's last flop on fiber_data[k] in place of the
# function, which the RTL holds at 0 there
proc chain_tail {block k net} {
    set c2p [pad_pin $block u_pad_fiber_data_$k c2p]
    set function [$c2p getNet]
    set mux [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_mux2_1] scan_out_mux_$k]
    set out [odb::dbNet_create $block scan_out_$k]
    $c2p disconnect
    $c2p connect $out
    [$mux findITerm X] connect $out
    [$mux findITerm A0] connect $function
    [$mux findITerm A1] connect $net
    [$mux findITerm S] connect [[pad_pin $block u_pad_test_mode p2c] getNet]
}

# Chains start in the pixel domain: the scan-in pins are video inputs, timed against
# pix_clk in transmit, and the hold delay that shift needs behind them then stays
# inside that domain's own paths
set scan_head_root "*u_mux_pix*"
