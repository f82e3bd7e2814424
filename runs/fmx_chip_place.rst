Chip, constraints and first placement
=====================================

The chip was synthesized with the codec block as a box read from its own LEF and
slow Liberty, floorplanned from the data flow, its pad ring placed from the pad
list, its flops swapped for scan flops and stitched into 12 chains with lockup
latches, and placed. The constraints went through five early sign-off runs on the
way, which decided how the role and the bidirectional pads are constrained.

Constraints
-----------

=====  ==========================================================  ====================================
Run    Failing items                                               Change that followed
=====  ==========================================================  ====================================
1      tx and rx: 24 to 35 ports without a delay, the idle side    give the wide port and the return
       of each bidirectional pad; a false path on the loop         link budgets both ways, drop the
       through each pad matched no path                            loop false path
2      the pixel pins' delays in the role that has no budget for   bound the idle side of the video
       them; the I2S outputs in tx without any path                port by ``set_max_delay``
3      tx: 33 outputs with neither a delay nor a path, since the   hold the role only at the clock
       role held their enables at 0 and their drivers were cut     multiplexers' selects, and keep the
                                                                   drivers, so that every pin has a
                                                                   path to bound
4      shift: ``fiber_clk``, ``pix_clk``, ``ret_clk`` carry the    hold the three clock pins at 0 in
       scan clock to an output that test mode has switched off     shift, as the tester does
5      placed: scan paths through lockup latches, and output       bound every pair of function clocks
       enables, crossed clocks without a bound once a false path   and each enable to its pad's enable
       covered them                                                pin
=====  ==========================================================  ====================================

The last run passed lock, sdc (37 items), constrained (26) and exceptions on
both the synthesized netlist and the placed DEF.

Placement
---------

The RTL changed between the second and third placements, and the flow reran each
stage on its own. The figures are the third run's.

==============================  ===================================================
Figure                          Value
==============================  ===================================================
Die                             2,560 x 2,560 um, pad-limited (core-limited 2,548 um)
Cells after synthesis           24,038, of which 5,338 registers
Cells placed                    27,847
Standard-cell area              535,190 um²
Macro area                      1,311,815 um² (five SRAMs and the codec block)
Utilization                     54.3%
Chains                          12 of 443 to 445 flops, 3 lockup latches
Global placement overflow       0.099
==============================  ===================================================

Worst setup slack by clock group at the slow corner, ideal clocks:

===============  ==========  ==========  ==============================================
Group            tx          rx          Worst endpoint
===============  ==========  ==========  ==============================================
clk_core         +0.60 ns    +0.60 ns    ``u_vid_ram.b_rdata[0]`` (RAM read)
clk_line         +2.23 ns    +3.03 ns    ``u_ilv_ram.b_rdata[12]``, a lockup latch
clk_rxf          +3.03 ns    +2.23 ns    as above, roles exchanged
clk_pix          +4.17 ns    +4.17 ns    ``u_pixclk_loop.proportional[20]``
clk_fiber_fwd    -0.92 ns                ``fiber_data[0]``
clk_pix_fwd                  +0.61 ns    ``pix_hs``
clk_ret_fwd                  -1.97 ns    ``ret_data[0]``
===============  ==========  ==========  ==============================================

The core and the other domains meet the target of 5% of the period. The two misses
are outputs of the source-synchronous ports, timed against a forwarded clock with
no latency: with ideal clocks the forwarded edge leaves at time 0, while the data
pays its register's clock-to-output and 4.4 ns in the pad into 8 pF. Once the tree
is built, the forwarded clock reaches its pin through the same kind of pad, and the
delay cells after each output register (about 1 ns at the fast corner) set the
window. No RTL change follows from them.

In the first placement the worst path was -16.8 ns in rx, from the role register
to the pixel pads through their output enables, timed against the forwarded pixel
clock: that led to run 5 above.

Hold is -0.68 ns, at the SRAMs' inputs, left to the repair after the tree.

Not run: clock tree, routing, extraction, the typical and fast corners, and the
crossings check, which needs the final netlist.
