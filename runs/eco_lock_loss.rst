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

The ret domain's arrival moved by 0.011 ns although no cell of its tree changed. Its cause was not traced; wires of
that tree may be among the neighbours that the router rerouted. Every clock figure stays within the targets.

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
