# Chip interfaces in function

# The pad of a clock that enters in this role would send the domain's clock back out
# and close a loop through its own input: its driver, which the role holds off, is cut
if {$mode eq "tx"} {
    set clock_inputs [get_cells {u_pad_pix_clk*.u_cell u_pad_ret_clk*.u_cell}]
} else {
    set clock_inputs [get_cells {u_pad_fiber_clk*.u_cell}]
}
set_disable_timing -from c2p -to pad $clock_inputs
set_disable_timing -from c2p_en -to pad $clock_inputs

# Video port at the pins: 5.4 ns max and 1.0 ns min in, in transmit, against pix_clk;
# 6.0 ns setup and 1.0 ns hold out, in receive, against the forwarded pixel clock
set video_ports [get_ports {pix_data[*] pix_hs pix_vs pix_de}]
if {$mode eq "tx"} {
    set_input_delay -clock clk_pix -max 5.4 $video_ports
    set_input_delay -clock clk_pix -min 1.0 $video_ports
} else {
    set_output_delay -clock clk_pix_fwd -max 6.0 $video_ports
    set_output_delay -clock clk_pix_fwd -min -1.0 $video_ports
}

# Wide port at the pins: 4.5 ns max and 1.0 ns min in, in receive, and 4.5 ns setup
# and 1.0 ns hold out, in transmit, against the fiber clock at its pad
set wide_ports [get_ports {fiber_data[*]}]
if {$mode eq "tx"} {
    set_output_delay -clock clk_fiber_fwd -max 4.5 $wide_ports
    set_output_delay -clock clk_fiber_fwd -min -1.0 $wide_ports
} else {
    set_input_delay -clock clk_rxf -max 4.5 $wide_ports
    set_input_delay -clock clk_rxf -min 1.0 $wide_ports
}

# Return link: as the wide port, in from ret_clk in transmit, out against the
# forwarded ret_clk in receive
set return_ports [get_ports {ret_data[*]}]
if {$mode eq "tx"} {
    set_input_delay -clock clk_rxf -max 4.5 $return_ports
    set_input_delay -clock clk_rxf -min 1.0 $return_ports
} else {
    set_output_delay -clock clk_ret_fwd -max 4.5 $return_ports
    set_output_delay -clock clk_ret_fwd -min -1.0 $return_ports
}

# Pins that the specification calls asynchronous, synchronized on chip, and the idle
# side of each port, which the role holds off: in transmit, the return link's outputs
# and the wide port's receiver, which hears only the chip's own outputs; in receive,
# the video pins, the wide port's outputs and the return link's receiver
set async_inputs [get_ports {spi_sclk spi_cs_n spi_mosi usb_rcv usb_dp usb_dm gpio[*] i2s_sck i2s_ws i2s_sd[*] rst_n}]
set async_outputs [get_ports {spi_miso usb_oe_n gpio[*] i2s_sck i2s_ws i2s_sd[*] vcxo_ctrl}]
if {$mode eq "tx"} {
    lappend async_outputs {*}$video_ports {*}$return_ports
    lappend async_inputs {*}$wide_ports
} else {
    lappend async_inputs {*}$video_ports {*}$return_ports
    lappend async_outputs {*}$wide_ports
}

# A forwarded clock's port is bounded the same way. Its clock is defined on the pad
# cell's pin, so the hop to the port carries no delay, and the pad's input side feeds
# the clock multiplexer's input that this role leaves unselected
set forwarded_ports [get_ports [expr {$mode eq "tx" ? "fiber_clk" : "pix_clk ret_clk"}]]
lappend async_inputs {*}$forwarded_ports
lappend async_outputs {*}$forwarded_ports

# All of them reach their registers, or leave them, within one core period; hold has
# no meaning for them
set_max_delay -ignore_clock_latency $core_period -from $async_inputs
set_false_path -hold -from $async_inputs ;# a synchronizer's first stage has no hold to meet
set_max_delay -ignore_clock_latency $core_period -to $async_outputs
set_false_path -hold -to $async_outputs ;# the far end does not sample these pins on our clock

# USB output pairs. Each line is the XOR of a rising-edge and a falling-edge flop, and
# the bus sees the time from an edge of one half to the next edge of the other, so the
# halves are compared where they meet, each from its own edge at the core_clk pin,
# latency included
set usb_lines [get_ports {usb_dp usb_dm}]

# The halves may reach the XOR 0.45 ns apart, on top of half a period: the 3.5 ns that
# USB 2.0 allows consecutive transitions, less 2.82 ns of the half-cycle grid, 0.06 ns
# of the clock's frequency error over seven bits and 0.17 ns of its duty-cycle error.
# The check also takes the clock's setup uncertainty and the 5% derates, which come to
# about 0.5 ns at the slow corner on the paths that the halves do not share, less the
# 0.2 ns that it gives back for the shared tree, so both are added to the bound
set usb_skew [expr {0.45 + ceil(30.0 * $core_period) / 1000.0 + 0.3}]
set usb_halves {}
foreach line {dp dm} {
    set rise_half [get_pins u_core?u_usb?u_tx?u_pair_$line?u_xor/A]
    set fall_half [get_pins u_core?u_usb?u_tx?u_pair_$line?u_xor/B]
    lappend usb_halves {*}$rise_half {*}$fall_half
    set_data_check -from $rise_half -to $fall_half -setup [expr {$core_period / 2 - $usb_skew}]
    set_data_check -from $fall_half -to $rise_half -setup [expr {$core_period / 2 - $usb_skew}]
}

# A data check pairs each change with the other half's change before it: pair it with
# the one after, half a period later, as the line's edges follow each other
set_multicycle_path -setup 1 -to $usb_halves

# The whole way to the pins within one core period, as every asynchronous output. With
# the clock's latency this would not fit at the slow corner, where the pad alone takes
# 4.7 ns, and the part that both halves share does not move one edge against the other
set_max_delay -ignore_clock_latency $core_period -to $usb_lines
set_false_path -hold -to $usb_lines ;# the transceiver does not sample these pins on our clock

# A bidirectional asynchronous pin is read back through its synchronizer while the
# chip drives it, as the GPIO sample does: that loop through the pad is bounded too
set async_returns [get_pins {u_pad_usb_dp*/p2c u_pad_usb_dm*/p2c u_pad_gpio_*/p2c u_pad_i2s_*/p2c}]
set_max_delay -ignore_clock_latency $core_period -through $async_returns
set_false_path -hold -through $async_returns ;# the pin is synchronized, not timed

# Output enables come from register bits (role and enable) that are static while a
# port runs: each is bounded to its pad's enable pin, and its change does not count
# against the clock of the port's pins
set enables [get_pins {u_pad_*/c2p_en}]
set_max_delay -ignore_clock_latency $core_period -to $enables
set_false_path -hold -to $enables ;# static while the port runs

# Every two function clocks are asynchronous. The core meets each other domain through
# synchronizers and Gray pointers, and the scan chains pass between any two through
# lockup latches: each crossing is bounded by one core period, the shortest of them
set function_clocks {clk_core clk_line clk_rxf clk_pix}
foreach from $function_clocks {
    foreach to $function_clocks {
        if {$from eq $to} continue
        # Bound the crossing, and drop its hold check, which asynchronous clocks lack
        set_max_delay -ignore_clock_latency $core_period -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to] ;# asynchronous clocks
    }
}
