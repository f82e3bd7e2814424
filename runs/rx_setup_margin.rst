Receive setup margin of release 2.0
===================================

The chip's worst setup slack in mode rx at the slow corner fell from +0.341 ns in release 1.1 (run of record at
commit 58341e9) to +0.065 ns in release 2.0 (run of record at commit 37a0978). In 2.0 the worst path is the
forwarded output ``ret_data[0]``, timed against ``clk_ret_fwd`` from its launch flop ``u_core.u_ret_tx.shift[54]``,
and the flow's timing of 1.1 finds the same output worst. It is not the reset recovery path from the core datapath
reset's synchronizer to the interleaver RAM's read register that the release 2.0 record ("Before and after") and the
README name. That path is the first one in sign-off's ``setup.rpt``, which lists the path groups in turn with the
asynchronous group first, and it has +2.124 ns. Read the worst slack from the ``worst`` line of ``sta.tsv`` or from
``report.json``.

Sign-off of the release 2.0 run of record, ``timing/rx/slow_1p08V_125C/sta.tsv``:

.. code-block:: text

   slack  max  output setup  1  0.065454  ret_data[0]  u_core.u_ret_tx.shift[54]$_DFF_PN0_/Q
   slack  max  output setup  1  0.536962  ret_data[1]  u_core.u_ret_tx.shift[55]$_DFF_PN0_/Q
   slack  max  recovery      0  2.124387  u_core.u_ilv_ram.a_rdata[5]$_DFF_PN0_/RESET_B  u_core.u_clk_rst.u_rst_dp.stage2_q$_DFF_PN0_/Q
   worst  max  0.065454

No sign-off path report of release 1.1 is kept. The flow's forwarded check (``flow/fmx_chip/forwarded_check.tcl``,
as ``make timing`` runs it) on the rebuilt 1.1 layout of the release rebuild record, whose views carry the 1.1
record's checksums, finds ``ret_data[0]`` the worst rx output there as well, ahead of ``ret_data[1]`` at +0.402 ns
and of every register path (+0.470 ns):

.. code-block:: text

   forwarded: final rx slow, 29 outputs, worst setup 0.346 ns, worst hold 2.081 ns     (1.1)
   forwarded: final rx slow, 29 outputs, worst setup 0.197 ns, worst hold 2.034 ns     (2.0)

Cause
-----

The return link's outputs are timed as a window. ``ret_clk`` leaves from the ret tree's root buffer, ahead of the
tree, and each data bit leaves a flop on a leaf of that tree, then a chain of delay cells and its pad. The chain is
sized for hold at the fast corner, and setup at the slow corner gets what remains of the window. A stage whose delay
grows more from the fast corner to the slow one than a delay cell's therefore costs setup, even though the chain is
shortened for it.

In release 2.0 the launch flop of ``ret_data[0]`` stands 1.49 mm from its pad, among the rest of the ``u_ret_tx``
shift register, which placement put about 250 um further north than in 1.1. In 1.1 it stood 1.10 mm from the pad,
beside its scan neighbours ``shift[55]`` and ``u_ret_rx.captured[1]``. The flop's output (``sg13g2_sdfrbpq_1``) and
one ``sg13g2_buf_1`` now drive 1,605 um of wire, where they drove 905 um. These two stages take 0.66 ns more at the
slow corner and 0.15 ns more at the fast one.

The ret tree changed too. Global placement put its multiplexer ``u_core.u_clk_rst.u_mux_ret.u_mux``, beside which
the tree stage sets the root buffer, in the first row of the south band next to the ``line_ref_clk`` pad, where in
1.1 it stood 370 um inside the core. The clock now reaches the root 0.21 ns sooner, and the tree below the root has
five levels instead of four, with 1.5 mm of wire between the root and the tree's first split. That adds 0.32 ns to
the launch at the slow corner and 0.12 ns at the fast one. The forwarded clock's own path from the root to the
``ret_clk`` port stays at 3.84 ns.

To keep hold at the fast corner, the chain lost one long and one short delay cell, 0.28 ns there, for the tree's
0.12 ns and the wire's 0.15 ns. At the slow corner those cells were worth 0.87 ns, 3.1 times as much. The tree's added
delay grows 2.7 times from the fast corner to the slow one, so the shorter chain pays for the deeper tree. The added
delay of the flop and ``buf_1`` grows 4.3 times, and their slow rising edge made the pad's rising edge the worst one
(4.266 ns against 4.119 ns falling in 1.1). On the figures below the slack at the slow corner fell by 0.26 ns, with
hold at +0.09 ns in both releases, and by 0.28 ns at sign-off.

Per part of the path, the growth of its delay from the fast corner (hold) to the slow corner (setup) changed as
follows. The window narrowed by their sum:

=========================================  ===========
Part of the ``ret_data[0]`` path           Change
=========================================  ===========
Tree below the ret root                    +0.20 ns
Flop and ``buf_1`` into their wire         +0.50 ns
Delay chain                                -0.59 ns
Pad, worst edge                            +0.15 ns
Root to the ``ret_clk`` port               +0.01 ns
Sum                                        +0.27 ns
=========================================  ===========

Before and after
----------------

The slow corner's figures are late arrivals for the launch and the data and the early arrival for the forwarded
clock. The fast corner's are the hold path's. Both columns were timed by the router's timer, loaded as the flow's
scripts load it, with sign-off's reads (the rx constraints alone, propagated clocks) on each release's final layout
and its hand-off SPEF of the corner, whose capacitance is scaled as sign-off scales it. The timer gives a forwarded
clock its latency on the hold side only, so the capture latency is the hold side's late latency times 0.95/1.05, as
``forwarded_check.tcl`` takes it. On 2.0 this reads sign-off's launch, capture and data figures (1.575, 4.417 and
8.045 ns) within 0.021 ns. Times are in ns.

================================================  ===========================  ===========================
Figure (``ret_data[0]``, rx)                      Release 1.1                  Release 2.0
================================================  ===========================  ===========================
Setup slack at the slow corner, sign-off          +0.341                       +0.065
Hold slack at the fast corner                     +0.091                       +0.090 (sign-off +0.122)
Launch latency at ``shift[54]``, slow             1.464                        1.576
Of it, ``line_ref_clk`` to the ret root buffer    0.870                        0.658
Of it, the tree below the root, slow and fast     0.594 and 0.247, 4 levels    0.918 and 0.367, 5 levels
Capture latency at the ``ret_clk`` port, slow     4.630                        4.433
Of it, the root buffer to the port                3.845                        3.839
Data path, slow: cells and pin-to-pin wires       8.094: 8.066 and 0.027       8.024: 7.957 and 0.067
Flop and ``buf_1`` with wires, slow and fast      0.945 and 0.314              1.601 and 0.465
Wire they drive, slow corner                      905 um, 89 and 6 fF          1,605 um, 133 and 70 fF
Delay chain, slow and fast                        3.030 and 1.121, 9 cells     2.158 and 0.840, 7 cells
Pad with its input wire, slow and fast            4.119 (falling) and 1.370    4.266 (rising) and 1.370
Launch flop, place (um)                           1,302.7, 1,024.4             1,448.2, 1,553.6
Ret root buffer, place (um)                       1,307.5, 722.0               1,631.0, 362.9
================================================  ===========================  ===========================

The largest stages at the slow corner are the pad (4.12 and 4.27 ns), the flop's output (0.67 and 0.92 ns), the long
delay cells (0.63 ns each in 1.1, 0.77 ns in 2.0), the ``buf_1`` (0.25 and 0.61 ns) and the last short delay cell,
which drives the pad (0.35 ns in both). Sign-off's report of 2.0 shows the two long wires and the forwarded edge:

.. code-block:: text

     2  138.1077    0.8745    0.9412    2.5159 ^ u_core.u_ret_tx.shift[54]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     1   70.6949    0.4539    0.6746    3.1904 ^ rebuffer1938/X (sg13g2_buf_1)
     2 8385.0752    2.4111    4.2621    9.6197 ^ u_pad_ret_data_0.g_drive30.u_cell/pad (sg13g2_IOPadInOut30mA)
     2 8329.6221    2.1515    3.8268   14.4172 ^ u_pad_ret_clk.g_drive30.u_cell/pad (sg13g2_IOPadInOut30mA)
                                        0.0655   slack (MET)

The final DEFs place the ret multiplexer as follows (1.1, then 2.0):

.. code-block:: text

   - u_core.u_clk_rst.u_mux_ret.u_mux sg13g2_mux4_1 + PLACED ( 1309440 725760 ) S ;
   - u_core.u_clk_rst.u_mux_ret.u_mux sg13g2_mux4_1 + PLACED ( 1633440 359100 ) N ;

Fix for the next base layout
----------------------------

Each forwarded output's launch flop should be placed in the port band in front of its pad and fixed there, before
the spares and the stitch, as the revision's tie cells are set beside their load. For ``ret_data[1:0]`` these are
``u_ret_tx.shift[55:54]``, and the fiber and video outputs' registers take the same rule. The wire from flop to pad
is then short, and the chain of delay cells, which grows between the corners as the tree does, fills the window.
The distance moves onto the flop's data and scan inputs, which ``clk_line`` times at 10 ns in rx, with 5.35 ns of
setup or more on every path of that clock in the flow's timing of 2.0. The ret root can stay in the south band, where
the scan trunk reaches it, since the resized chain pays for its deeper tree. On the new layout the forwarded check
must read ``ret_data[0]`` at 1.1's +0.34 ns or better.

The flow's forwarded check should also read the corner-scaled extraction of ``flow/extract.tcl``, as
``flow/fmx_chip/route_chains.tcl`` does. It extracts without the scaling and read +0.197 ns on 2.0 against sign-off's
+0.065 ns, because the long wires are the part that the scaling slows. The ECO stage's judge, which scales, read
+0.033 ns for rx at the slow corner. On 1.1 the check and sign-off agree within 0.005 ns.

Reset recovery path
-------------------

The recovery check from ``u_core.u_clk_rst.u_rst_dp.stage2_q`` to ``u_core.u_ilv_ram.a_rdata[5]`` lost 1.59 ns, and it
is the worst recovery check of 2.0 in rx, but it keeps +2.1 ns. In 1.1 the worst one in rx ended at
``u_core.u_vid_pack.u_wr_sync.stage1_q[7]`` with +2.56 ns. Both registers stand within 80 um of where they stood in
1.1, 0.68 mm apart, and the core tree's launch and capture, less the reconvergence credit, differ by 0.06 ns in both
releases. The reset's fanout tree grew by 61 buffers. What grew on this branch is the number of buffers, most of them
``buf_1`` and ``buf_2`` from repair. Figures at the slow corner, in ns, from the same timing as above:

==============================================  ===========================  =============================
Figure                                          Release 1.1                  Release 2.0
==============================================  ===========================  =============================
Recovery slack                                  +3.653                       +2.065 (sign-off +2.124)
Launch latency at ``stage2_q``, late            2.032                        2.112 (sign-off 2.105)
Capture latency at ``a_rdata[5]``, early        1.876                        1.916 (sign-off 1.910)
Data path: cells and pin-to-pin wires           4.245: 4.175 and 0.070       5.827: 5.736 and 0.092
Cells on the path                               18                           33
Largest stages                                  flop 0.341, ``buf_2`` 0.284  ``buf_1`` 0.370, flop 0.353,
                                                and 0.282                    ``buf_1`` 0.348
Reset tree: buffers, sinks, wire                645, 3,622, 57.2 mm          706, 3,606, 58.5 mm
==============================================  ===========================  =============================

Not checked
-----------

- Release 1.1's +0.341 ns is the figure of its record. Its path was not kept, and sign-off was not run on the
  rebuilt layout. The flow's method reads +0.358 ns on 1.1 with an estimated reconvergence credit of 0.084 ns, and
  reads 2.0 0.032 ns above sign-off.
- Why global placement moved the ret multiplexer and the ``u_ret_tx`` shift register was not traced.
- The fix was not tried on a layout.
- ``ret_data[1]`` (+0.537 ns), the fiber and video outputs, the typical corner and mode tx were not broken down. The
  tx worst setup rose from +0.195 to +0.216 ns.
