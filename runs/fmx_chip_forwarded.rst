Forwarded-clock outputs before the tree
=======================================

The placed chip read the fiber outputs at -0.92 ns in tx and the return-link
outputs at -1.97 ns in rx. Both are artefacts of ideal clocks: a forwarded clock
is a generated clock on its output port, and before the tree it leaves that port
at time 0, while its data pays the register, the test-mode multiplexer and about
4.4 ns in a pad into 8 pF. In silicon the forwarded clock goes through the same
kind of pad.

Estimate
--------

``flow/forwarded.tcl`` now times these outputs at placement, at the slow and the
fast corner, one corner a session. Each forwarded clock gets a source latency
equal to the delay of its own pad, driven with the 0.15 ns edge of a tree leaf and
derated by the constraints' 5% (early on the setup side, late on the hold side).
The master clock's registers stay at time 0. This is the case in which the clock
pad hangs on the domain's tree like any register, with equal latency on the clock
and data sides. ``make timing LEVEL=fmx_chip`` runs it for tx and rx. From the
reports:

.. code-block:: text

   forwarded: clk_fiber_fwd slow: pad 3.820 to 4.228 ns, 24 outputs, setup 2.895 ns (fiber_data[0]), hold -1.030 ns (fiber_data[16])
   forwarded: clk_fiber_fwd fast: pad 1.690 to 1.871 ns, 24 outputs, setup 4.241 ns (fiber_data[0]), hold -1.319 ns (fiber_data[16])
   forwarded: clk_ret_fwd slow: pad 3.820 to 4.228 ns, 2 outputs, setup 1.852 ns (ret_data[0]), hold -0.418 ns (ret_data[1])
   forwarded: clk_ret_fwd fast: pad 1.690 to 1.871 ns, 2 outputs, setup 3.770 ns (ret_data[0]), hold -0.923 ns (ret_data[1])
   forwarded: clk_pix_fwd slow: pad 4.170 to 4.618 ns, 27 outputs, setup 4.775 ns (pix_hs), hold -1.162 ns (pix_data[11])
   forwarded: clk_pix_fwd fast: pad 1.794 to 1.986 ns, 27 outputs, setup 6.072 ns (pix_hs), hold -1.339 ns (pix_data[11])

Stated as the time at which the data changes after the forwarded edge at the pin:

==============  ============  =================  ==================  =================
Port            Budget        Ideal clocks       Estimate, slow      Estimate, fast
==============  ============  =================  ==================  =================
``fiber_data``  1.05 to 5.2   up to 6.13 (late)  0.02 to 2.31        -0.27 to 0.96
``ret_data``    1.05 to 5.2   up to 7.17 (late)  0.63 to 3.35        0.13 to 1.43
``pix_*``       1.05 to 7.07  up to 6.46         -0.11 to 2.29       -0.29 to 0.99
==============  ============  =================  ==================  =================

Setup is met at both corners with 1.85 ns or more, so the setup misses of the
placed reports were the ideal clocks alone. Hold is not: data leaves up to 1.34 ns
too early at the fast corner, because the data pad falls faster than the clock pad
rises and the 5% variation acts on both pads. This is the miss of review row 9,
slightly larger once the variation on the pads is counted.

Fix and where it goes
---------------------

The delay after each output register is needed. Its size follows from each
output's own hold slack at the fast corner plus 0.1 ns, and its cost from the same
output's setup slack at the slow corner. ``sg13g2_dlygate4sd3_1`` gives about
0.30 ns at the fast corner and 0.65 ns at the slow one:

==================  ===========  ===========  =======  ============================
Output              Hold, fast   Setup, slow  Cells    Setup left, slow (estimate)
==================  ===========  ===========  =======  ============================
``fiber_data[16]``  -1.319       4.149        5        0.9
``fiber_data[0]``   -0.867       2.895        4        0.3
``ret_data[1]``     -0.923       3.469        4        0.9
``ret_data[0]``     -0.428       1.852        2        0.5
``pix_data[11]``    -1.339       6.016        5        2.7
==================  ===========  ===========  =======  ============================

Every output fits its window with a chain sized for it, so the budget can be met.
The chains are not needed before the tree and were not added. Their size depends
on where the tree puts each clock pad's input, at the root as the plan has it or
at a leaf as estimated here, and the difference is the tree's own latency. They
belong in the chip's clock-tree stage: after the tree is built and the constraints
are read again, a script in a session with the fast corner alone sizes a chain per
forwarded output from its hold slack, marks the chains ``dont_touch`` so that
repair leaves them, and a slow-corner session then checks setup. Repair at two
corners in one session is not used for these outputs, because the generated
clocks' latencies would mix the corners.

The chip was placed again with the routed codec block's views. Setup at the slow
corner is now at least +3.09 ns on every forwarded port, and hold at the fast
corner is at worst -1.352 ns (``pix_data[12]``), -1.265 ns (``fiber_data[18]``) and
-0.981 ns (``ret_data[1]``), so the chains above still fit.

Not checked
-----------

The estimate has no tree, no routed wires and no extraction. The output pads'
loads are the board's 8 pF and 10 pF from the constraints.
