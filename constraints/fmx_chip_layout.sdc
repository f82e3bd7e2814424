# Chip, additions for layout

# The router times a change of a pad's output enable through the pad to the port,
# against the clock of the port's pins; sign-off does not, and the enables are static
# while a port runs. Cut those paths so that repair does not chase them
set_false_path -through [get_pins {u_pad_*/c2p_en}] -to [get_ports {pix_data[*] pix_hs pix_vs pix_de fiber_data[*] ret_data[*]}]

# The forwarded outputs get their delay chains in a session with one corner, and are
# checked in another. Repair with both corners loaded would mix the forwarded clocks'
# latencies, and the timer gives a forwarded clock no early latency through its pad
# (STA-1062), so repair leaves the ports timed against these clocks alone
set forwarded_clocks [get_clocks -quiet {clk_fiber_fwd clk_pix_fwd clk_ret_fwd}]
set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$clock_tree_built && [llength $forwarded_clocks]} {
    set_false_path -to $forwarded_clocks
    set_false_path -from $forwarded_clocks
}

# The chip's constraints leave the clocks ideal, and sign-off propagates them. Do the
# same once the tree is built, so that the forwarded clocks carry their own pads too
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The USB pairs' data checks are left to sign-off. The router times them on estimated
# wires and can only repair them by resizing the flops of a pair whose delay cells it
# holds, and at global routing it stopped on them. Sign-off judges them on the
# extracted layout
if {[llength [get_clocks -quiet clk_core]]} {
    set_false_path -to [get_pins {u_core?u_usb?u_tx?u_pair_*?u_xor/A u_core?u_usb?u_tx?u_pair_*?u_xor/B}]
}
