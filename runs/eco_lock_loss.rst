ECO: lock-loss counter
======================

Release 1.1 adds ``CNT_LOCK_LOSS`` and the new ``ID`` to the released 1.0 chip as a functional ECO on its final
database. Release 1.0 has no spare cells, so this is a base-layer ECO: new cells are placed in free sites, which the
1.0 fill cells held, and every 1.0 cell stays where it is. ``make eco`` makes it, and the figures below are those of
the run of record of release 1.1 (``runs/release_1_1.rst``), at commit 58341e9.

How the change was made
-----------------------

The RTL patch was applied to a copy of the RTL and synthesized with the 1.0 settings. ``flow/eco_patch.py`` then
compared that netlist with the 1.0 netlist register by register, on 8,192 random patterns from the registers,
macros, pads and ports, with the same values on both sides. It found the next state of 16 registers changed
(``u_core.u_regs.reg_rdata[15:0]``, the read path of the new address and the new ``ID``) and 25 new registers, and
no other endpoint changed. Equality on random patterns only chooses what to copy: sign-off's equivalence check proves
the result.

The changed and new registers' fan-in cones were copied whole, back to registers, macros, pads and ports, which the
ECO shares. Clock and reset nets are shared too. A first trial that also shared 1.0 gates inside the cones missed
setup by 1.23 ns on the new counter (see `What failed on the way`_).

``flow/eco_apply.tcl`` made the change on the 1.0 final database:

- It created the 25 registers as scan flops of their own names and the 571 copied gates (``eco1_`` and their
  netlist name), and moved the 16 changed registers' data pins to the new logic.
- It removed the 199 cells that the change left without loads, iterating back from the released nets.
- It took out the fill cells, placed the new cells globally and legalised them with every 1.0 cell locked, and
  moved 20 new loads of nets past the fanout limit to nearby buffered copies of the same net.
- It joined each new register to the nearest leaf of its own tree with room under the fanout limit of 8. The core
  leaves near the register file were full, so it added four leaf buffers (``sg13g2_buf_4``, the master of the full leaf beside
  each) on the parents of the nearest full leaves. The five wide-domain registers found leaves with room.
- It stitched the 20 new core flops as one run between two released core flops (``u_core.u_regs.count_q[0][3]`` and
  ``count_q[2][5]``, chain 3) and the five wide flops between ``u_core.u_wide_rx.searching_wide`` and
  ``u_core.u_wide_tx.u_oe_sync.stage1_q`` (chain 2). Each synchronizer's first stage is followed by a flop of its own
  clock, and no chain ends in a run. It traced the chains again and printed their lengths, which the scan shift check
  reads: 446, 446, 451, 466, 446, 446, 446, 446, 446, 446, 446, 436, with 13 lockup latches as before.
- It routed the 902 nets whose pins changed, incrementally, with no routing violation and no antenna violation.

The 1.0 ECO stage (``flow/eco.tcl``) then judged every mode at every corner with sign-off's extraction and repaired
what missed, with ``flow/eco_hold_released.tcl`` holding every 1.0 cell and every net that the change had not touched.
It added 12 buffers for fanout and 4 hold cells (three delay cells and a buffer) on the new crossing's paths in the
test modes, where all domains take the scan clock. The final stage filled the rows again and wrote the
layout. Fill cells of the same name and place as in 1.0 stand wherever no new cell went.

.. image:: fmx_chip_eco1_layout.png
   :width: 320
   :alt: The release 1.1 chip with the ECO's cells marked in red, west of the codec block beside the register file

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Cells
     - Count
     - Detail
   * - Registers added
     - 25
     - ``count_q[10][15:0]``, ``loss_delay[1:0]`` and the seven flops of ``u_wide_rx.u_loss_cross``
   * - Gates copied
     - 571
     - 184 ``a22oi_1``, 77 ``inv_1``, 42 ``nand2_1``, 27 ``nand4_1``, 25 ``nor2b_1`` and 216 of 26 other kinds
   * - Leaf buffers added
     - 4
     - ``eco1_clkbuf_leaf_0`` to ``_3``, on ``clknet_7_7__f_core_trunk_net_3`` and ``clknet_7_4__f_core_trunk_net_3``
   * - Repair cells added
     - 16
     - 12 buffers for fanout on ``u_core.u_spi.reg_read``, ``reg_addr[3:0]``, ``u_wide_rx.state[1]`` and two new nets;
       4 hold cells on ``u_wide_rx.u_loss_cross.acknowledge`` and one new net
   * - Cells removed
     - 199
     - 103 ``a22oi_1``, 32 ``inv_1``, 11 ``nand3_1``, 11 ``and4_1``, 8 ``nand4_1``, 7 ``buf_1`` and 27 of 10 other
       kinds: the 1.0 read path of ``reg_rdata[15:0]`` that the new one replaces

Sign-off's ``frozen`` check compares the ECO'd layout with the 1.0 final DEF. It keeps ports, pins, pin order, the
outline, the placement and the clock tree, with the new registers, the leaf buffers and the removed cells listed under
``except`` in ``signoff/fmx_chip_eco1.frozen.toml``, which ``flow/eco_frozen.py`` writes from the ECO's record of its
changes (``make eco-frozen`` compares the two). The ECO's goals bound its figures:

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Figure (sign-off ``frozen``)
     - Measured
     - Goal and its derivation
   * - ``cells_added``
     - 616
     - at most 660: 596 patch cells, 4 leaf buffers, and a tenth of the patch for repair
   * - ``cells_removed``
     - 199
     - at most 199, the dead gates that the ECO's record names
   * - ``cells_moved``
     - 0
     - at most 0
   * - ``cells_resized``
     - 0
     - no goal; no 1.0 cell was resized
   * - ``nets_rerouted``
     - 1,238
     - at most 1,392: 928 nets whose pins changed, and half as many again for neighbours that the router redoes
   * - Die area
     - 6,553,600 um²
     - at most 6,553,600 um²

The frozen items ports, pins, pin order, outline, placement and clock tree show 0 changes beyond the listed
exceptions.

Before and after
----------------

Both columns come from the same run of record at commit 58341e9, which built and signed off release 1.0 and then
release 1.1 (sign-off and ``make signoff``'s own checks).

=============================================  ======================  ======================
Figure                                         Release 1.0             Release 1.1
=============================================  ======================  ======================
Worst setup slack (tx, slow)                   +0.195 ns               +0.195 ns
Setup slack, rx, slow                          +0.384 ns               +0.341 ns
Worst hold slack (rx, fast)                    +0.027 ns               +0.027 ns
Hold slack, shift and capture, fast            +0.128 ns               +0.099 ns
Flat timing, worst setup and hold              +0.195 ns, +0.027 ns    +0.195 ns, +0.027 ns
Hold cells (share of chip cell area)           1,372 (3.30%)           1,376 (3.28%)
Cell area                                      574,261 um²             579,601 um²
Wire length                                    1,553,533 um            1,574,003 um
Power, typical corner, receive workload        231.60 mW               231.77 mW
Clock power                                    11.36 mW                11.42 mW
Static IR drop                                 0.345%                  0.345%
Worst current-density ratio (VSS Metal1)       0.399                   0.400
Worst clock slew                               53 ps                   65 ps
Core domain insertion and skew (slow)          2.150 ns, 0.301 ns      2.150 ns, 0.301 ns
Wide domain latest arrival and skew (tx)       1.739 ns, 0.090 ns      1.750 ns, 0.102 ns
Ret domain arrival (tx, slow)                  1.288 to 1.359 ns       1.298 to 1.370 ns
=============================================  ======================  ======================

The ret domain's arrival moved by 0.011 ns although no cell of its tree changed. No wire of that tree was rerouted
either, as `Clock nets that the router moved`_ shows, so its cause is still not traced. Every clock figure stays
within the targets.

The ECO stage was run once more on the same build after the sign-off, from the patch step on: it wrote a
``route.def`` with the same SHA-256 as before, and the final DEF, GDS and netlist were unchanged.

What failed on the way
----------------------

These trials were made on the same 1.0 database before the run of record.

1. The first patch shared every 1.0 gate whose output equalled a net of the new netlist. The new counter's decode then
   hung on 1.0 nets deep in their buffer trees (one arrived at 5.49 ns), and the shared decode gates carried up to 22
   loads. After repair the new counter missed setup by 1.23 ns at the slow corner, and the 1.0 counters lost 0.5 ns.
   Copying the cones whole back to registers brought the new counter to +0.39 ns before repair.
2. The new cells were first placed at the mean of the cells they connect to, clock and reset pins included. Those nets'
   roots are at the core clock pad and the reset bypass, so the counter landed 500 um from the register file, and
   legalisation moved cells up to 170 um. Leaving clock, reset and scan pins out and placing the new cells globally
   with the 1.0 cells locked put them beside the register file.
3. New names were written with plain brackets, and the netlist writer then read ``count_q[10][14]`` as bit 14 of a
   bus. Sign-off found 64 undriven pins and 32 registers unequal. The ECO now escapes brackets as the database does.
4. Sign-off's reader could not open the 1.0 ``final.odb`` (a newer database schema), so ``[frozen]`` starts from the
   1.0 ``final.def``.
5. The repair at the flow's hold margin of 0.1 ns added 73 hold buffers across the chip, on released SRAM input
   chains, to mend two misses on the new crossing. Holding the nets that the change left alone and a margin of
   0.03 ns mended the two misses with three cells.

A check of the project's own was seen to fail on a bad input: with one removed cell taken out of the ECO's record,
``flow/eco_frozen.py`` writes a table that differs from the committed one, and ``make eco-frozen`` fails.

Not run or not checked
----------------------

- The two-cycle drop of a loss that the core datapath reset follows is a guard that no run reaches
  (the chip verification document, "Release 1.1 checks").
- As for release 1.0, simulation with back-annotated delays and dynamic IR drop were not run.

Clock nets that the router moved
--------------------------------

The ret domain's arrival was traced on the rebuild of release 1.1 (``runs/release_rebuild.rst``), whose hand-off
views have the records' checksums, so its layouts are the released ones. The 1.0 chip is
``build/release/1.1/tree/build/fmx_chip/final.def`` and the 1.1 chip is
``build/release/1.1/tree/build/fmx_chip_eco1/final.def``.

The ret tree starts at the ``p2c`` output of the ``ret_clk`` pad (net ``_00613_``). It runs through the domain
multiplexer ``u_core.u_clk_rst.u_mux_ret.u_mux`` (``_00598_``), the root buffer ``clkbuf_root_u_mux_ret``
(``u_mux_ret_root``) and five levels of buffers to the ``CLK`` pins of 290 flops and the ``GATE_N`` pin of one lockup
latch. It has 51 nets and 8,025 um of wire.

No net of the ret tree was rerouted. Each of the 51 nets has the same wires and vias in both DEFs, written alike, and
the tree's cells, their places and their pins are unchanged. So are the nets on the multiplexer's other inputs
(``net3176``, ``net996``, ``_00608_`` and ``scan_trunk_net_5``) and on the pad's ``c2p_en`` (``net2104``).

What changed is the coupling to two leaf nets of the wide domain. The ECO joined new wide flops to
``clknet_leaf_0_u_mux_wide_root`` and ``clknet_leaf_3_u_mux_wide_root``, and their new wires run beside two ret nets.
The figures are each net's wire capacitance in the hand-off SPEF of its chip at the slow corner.

=================================  ==========  ==========  ==============================================
Ret net                            1.0 (fF)    1.1 (fF)    New coupling in 1.1
=================================  ==========  ==========  ==============================================
``u_mux_ret_root``                 137.30      137.67      1.04 fF to ``clknet_leaf_3_u_mux_wide_root``
``clknet_3_0__f_u_mux_ret_root``   35.90       36.50       1.54 fF to ``clknet_leaf_0_u_mux_wide_root``
=================================  ==========  ==========  ==============================================

Coupling shifts on 17 other ret nets change their capacitance by 0.1 fF or less, and no ret net's resistance changed.
Timed by the flow on both final layouts with the hand-off SPEF and the tx constraints at the slow corner, the ret
latency moves from 1.2379 to 1.2384 ns at the earliest sink and from 1.4530 to 1.4532 ns at the latest. The coupling
accounts for at most 0.0006 ns of the 0.011 ns.

The shift in sign-off's clock report does not behave like a change of load either. It is 0.010 to 0.012 ns at every
corner, and it appears in rx and in shift, where the multiplexer passes another clock. The wide domain's latest
arrival, which did gain loads, moves by 0.011, 0.009 and 0.005 ns at the slow, typical and fast corners. The cause of
the ret shift therefore lies outside the ret tree's wires and loads as the flow extracts them, and it is still not
traced. You need sign-off's own stage delays for both layouts to find it, and this work did not run sign-off.

The router did move other clock nets that the ECO did not touch. The detailed route of ``flow/eco_apply.tcl`` rerouted
11 clock nets of the core and wide trees whose pins did not change. Their loads are the same, so the router moved
them when it ripped up and rerouted the neighbours of the 902 nets that the change rewired. The repair and final
stages left them as the change did. Lengths are in um, and the layers are those whose length changed.

===================================  ===========  ===========  ======  =====================================
Net                                  Length 1.0   Length 1.1   Vias    Layers
===================================  ===========  ===========  ======  =====================================
``clknet_7_5__f_core_trunk_net_3``   232.14       232.62       17, 21  Metal2 69.42 to 64.86, Metal4 39.90
                                                                       to 44.94
``clknet_leaf_8_u_mux_wide_root``    281.31       282.75       21, 23  Metal2 127.17 to 126.69, Metal3
                                                                       118.86 to 120.78
``clknet_leaf_9_core_trunk_net_3``   84.54        84.54        18, 20  Metal2 54.78 to 48.54, Metal3 29.76
                                                                       to 29.28, Metal4 0 to 6.72
``clknet_leaf_24_core_trunk_net_3``  103.56       105.48       19, 19  Metal2 56.52 to 58.44
``clknet_leaf_31_core_trunk_net_3``  93.36        96.24        16, 16  Metal2 45.90 to 49.74, Metal3 47.46
                                                                       to 46.50
``clknet_leaf_32_core_trunk_net_3``  93.24        96.06        14, 14  Metal2 54.84 to 55.32, Metal3 38.40
                                                                       to 40.74
``clknet_leaf_34_core_trunk_net_3``  65.70        67.62        19, 21  Metal2 42.18 to 44.10
``clknet_leaf_35_core_trunk_net_3``  120.84       120.84       23, 23  Metal2 19.80 to 18.96, Metal3 52.32
                                                                       to 53.16
``clknet_leaf_39_core_trunk_net_3``  90.96        90.96        17, 19  Metal2 60.24 to 52.68, Metal4 0 to
                                                                       7.56
``clknet_leaf_49_core_trunk_net_3``  95.16        96.12        18, 18  Metal2 48.12 to 48.66, Metal3 47.04
                                                                       to 47.46
``clknet_leaf_65_core_trunk_net_3``  109.80       109.80       16, 16  none, the same lengths on new tracks
===================================  ===========  ===========  ======  =====================================

Together they gained 12.42 um and 12 vias, and two of them now climb to Metal4. The six clock nets whose pins the
ECO changed were rerouted as expected. These are ``clknet_7_4__f_core_trunk_net_3`` (221.34 to 244.02 um),
``clknet_7_7__f_core_trunk_net_3`` (201.66 to 245.58 um), and ``clknet_leaf_0``, ``_1``, ``_3`` and ``_4`` of
``u_mux_wide_root`` (52.09 to 139.39, 48.60 to 102.48, 52.20 to 96.72 and 76.50 to 100.74 um). Sign-off's
``frozen`` check found no clock tree change beyond its exceptions in the same layout, so it does not see these wires.
A metal-only ECO that must keep the clock wires has to lock or compare them itself.
