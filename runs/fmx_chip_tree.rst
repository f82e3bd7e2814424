Chip clock trees and forwarded outputs
======================================

The chip's tree stage now lays its own trunks before the tree builder runs. The
core clock leaves the ``core_clk`` pad through a chain of ``sg13g2_buf_16`` that
runs east in the north band and south in the channel east of the RAM column, to a
root at the centre of the core domain's 3,920 clock pins (1,504 um, 1,560 um). A
second chain from the same pad carries ``clk_scan`` beside it past the pixel
multiplexer to the wide and return multiplexers in the south band. The builder is
given only the core root, the three domain roots and any nets behind clock gates
(``-clk_nets``), so it leaves both trunks alone and does not balance the
multiplexers against the core registers. Each domain multiplexer drives a
``sg13g2_buf_16`` placed beside it, whose output is the root of that domain's tree.

Six runs of the stage decided the present form:

===  ===========================================  ==============================================  ======================================
Run  Change                                       Result                                          Decision
===  ===========================================  ==============================================  ======================================
1    trunks with a buffer every 300 um            no delay cells: the chains' session read the     propagate the clocks in layout
                                                  chip's constraints, whose clocks stay ideal      sessions once the tree is built
2    clocks propagated, forwarded pads on the     137 and 169 delay cells, tx setup -1.77 ns on    cut the forwarded ports from repair,
     tree's leaves                                inputs timed against ``clk_fiber_fwd``, shift    keep each mode's hold cells and
                                                  hold -1.64 ns once tx repair took the shift      repair setup without taking
                                                  hold cells out again                             buffers out
3    as run 2 with those cuts                     tx -1.72 ns from ``pix_data[3]`` through shift   cut the scan data pins in the
                                                  hold cells to a chain head's ``SCD``, rx         function modes, feed each forwarded
                                                  -0.88 ns on the idle ``fiber_data`` outputs      pad ahead of the tree
                                                  through their chains
4    pads at the multiplexers, buffers every      69 and 100 delay cells, setup +0.04 ns (tx)     fewer trunk stages, a strong buffer
     600 um                                       and +0.11 ns (rx), shift insertion 3.88 ns       after each multiplexer
                                                  (wide) and 3.93 ns (pixel)
5    buffers every 800 um, root buffers           pixel insertion 3.83 ns (tx) and 4.15 ns        feed the pads from the root buffers
                                                  (shift): the pad's load on the multiplexer
                                                  cost 1.5 ns
6    pads on the root buffers                     71 and 119 delay cells, forwarded setup at      kept
                                                  slow +0.05 ns (tx) and -0.34 ns (rx)
===  ===========================================  ==============================================  ======================================

The insertion figures are late arrivals at the slow corner with the 5% derate, on
placement estimates, which read the core tree 0.3 ns slower than extraction and
the domain trees up to 1 ns slower.

Forwarded clocks
----------------

The timer gives a forwarded clock its latency through the pad on the hold side
only, with STA-1062 (``has a pin with no way from its master``), and takes 0.2 ns on
the setup side. The layout's constraints therefore cut every port that is timed
against a forwarded clock out of repair, and ``flow/fmx_chip/delay_chains.tcl``
times them itself. In a session with the fast corner alone it feeds the forwarded
pad from the domain's root buffer and puts ``sg13g2_dlygate4sd3_1`` cells ahead of
each data pad until the hold slack reaches 0.1 ns. A session at the slow corner
then takes the clock's late latency from the hold side, derives the early one by
the derates, and reports setup.

.. code-block:: text

   delay_chains: fiber_clk fed from the root of u_mux_wide
   delay_chains: round 0, 24 outputs under the hold margin
   delay_chains: round 1, 7 outputs under the hold margin
   delay_chains: round 2, 0 outputs under the hold margin
   delay_chains: 71 delay cells in tx
   delay_chains: clk_fiber_fwd latency 4.492 to 4.964 ns
   delay_chains: tx slow, worst setup 0.053 ns

The window leaves little room. A cell adds about 0.27 ns at the fast corner and
0.6 ns at the slow one, so each cell that hold needs costs setup twice as much. On
the return link the chains sized for hold leave ``ret_data[1]`` 0.34 ns short of
setup at the slow corner on placement estimates.

Hold in every mode
------------------

After the tree and the repair of tx with both corners loaded,
``flow/repair_mode.tcl`` repairs hold in rx, shift and capture, one mode a session,
and then tx once more. Each session marks the hold cells that it adds
``dont_touch``, because setup repair in another mode takes them out as useless
buffers. Shift needed the most, 608 cells, on the scan-in paths from
``pix_data[15:0]``, which the tester drives 1.0 ns after ``clk_scan`` at the pin
while the chain heads see the clock through trunk, multiplexer and tree. The scan
data pins (``SCD``) are cut in the function modes for the layout alone, since scan
enable is held at 0 there and those cells would otherwise count against the video
inputs' budget.

Not checked
-----------

Sign-off times the ``SCD`` pins in the function modes, and its timer gives the
forwarded clocks no latency through their pads on the setup side. Both fail
there, as the sign-off record shows.
