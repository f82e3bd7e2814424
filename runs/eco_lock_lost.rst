Release 2.1: lock_lost as a metal-only change
=============================================

Release 2.1 adds ``STATUS[2]`` (``lock_lost``) and moves ``ID`` to 0x464D5804 on the released 2.0 chip, with its
spare cells and in Metal1 to Metal3 alone, so that wafers held before Metal1 can take it. Every base layer, every
cell and its place, the clock tree, the ports and the masks from Via3 up stay as released. The figures below come
from the run of record, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 3233436 with an empty
``build`` folder. It ran from 01:57 to 04:17 UTC on 2026-12-23 on 15 cores, 140 minutes, most of them in the
sign-offs of the two chips. CI ran beside it for 34 of them.

Verdicts
--------

=============================================  =====================================================================
Run                                            Verdict
=============================================  =====================================================================
Sign-off of ``fmx_fec``                        SIGNOFF PASS, 29 checks passed
Sign-off of ``fmx_chip``, release 2.0 rebuilt  SIGNOFF OPEN, 27 checks passed; open: routing, electrical, sdc
Sign-off of ``fmx_chip_eco2``, release 2.1     SIGNOFF OPEN, 28 checks passed; open: routing, electrical, sdc
Own checks of ``make signoff``                 12 of 13 steps passed; ``restart-bounds`` failed on its listed miss
                                               (see below)
``signoff run --release``, ``fmx_fec``         SIGNOFF PASS, 30 checks passed (``record`` compared)
``signoff run --release``, ``fmx_chip_eco2``   SIGNOFF FAIL, 29 checks passed (``record`` compared); failed:
                                               routing, electrical, sdc, on the open rows only
=============================================  =====================================================================

**Neither chip is signed off.** Both are open only on the 12 pad-load rows and the three ``tool:`` rows of
``signoff/pending``, each tried again on its own layout with signoff 1.6d and reading as on release 2.0. The last
lines of the run:

.. code-block:: text

   SIGNOFF PASS fmx_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fmx_chip (not signed off): 27 passed; open: routing, electrical, sdc; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN fmx_chip_eco2 (not signed off): 28 passed; open: routing, electrical, sdc; not applicable: rebuilt, faults, record
   12 passed, failed: restart-bounds

The release runs read the run of record's build after it and wrote their reports to their own folders
(``--out build/release_runs/LEVEL``). The release bars allow no open item, so the 2.1 chip fails them on exactly the
open rows, as releases 1.0, 1.1 and 2.0 did:

.. code-block:: text

   SIGNOFF PASS fmx_fec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  electrical   25 of 37 items passed
   FAIL  routing      5 of 6 items passed
   FAIL  sdc          45 of 47 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL fmx_chip_eco2 (not signed off): 29 passed; failed: routing, electrical, sdc; not applicable: rebuilt, faults

The 2.1 sign-off ran its ``frozen`` check against 2.0's ``final.def`` (15 of 15 items: base layers, placement, clock
tree, ports, pins, pin order, outline and the layers from Via3 to TopMetal2) and its ``goals`` (cells added, removed,
moved and resized 0, nets rerouted 35 against the bound of 38).

How the change was made
-----------------------

The base check came first. ``make eco2-base`` made the 2.0 hand-off views from the rebuilt 2.0 layout and compared
them with the SHA-256 of ``runs/release_2_0.rst``: 31 views the same, and the four clock-report views, which need a
sign-off run, not rebuilt. ``make eco2-base-bad`` repeated the check with one byte added to the pad list, and the
check stopped on it, as it must. Before the run of record, an edit of ``flow/merge_gds.py``, which 2.0's final stage
reads, rebuilt both levels' final stages. The check then still found all 31 views the same.

The spares carry a patch of their own, not the netlist comparison of ``flow/eco_patch.py``, which would copy the
whole read multiplexer and address decode. ``eco/lock_lost/spare_patch.sv`` holds the flag's next state, the write
decode of ``STATUS`` and an OR at the D pin of read data bit 2. That OR is exact, because ``STATUS[2]`` reads 0 in
2.0. Its inputs are outputs of 2.0 registers alone (``eco/lock_lost/ports.csv``): ``reg_addr[6:0]``, ``reg_read``,
``reg_write`` and ``shift_q[2]`` (which is ``reg_wdata``) of the SPI slave, and the lock-loss crossing's
``dst_pulse``. Synthesis mapped it onto a cluster's logic types alone (``tools/map_spares.tcl``): 16 gates and the
flop.

=====================  ======  ==============================================
Type                   Needed  Free in the three clusters within 305 um
=====================  ======  ==============================================
``sg13g2_nand2_1``     5       6
``sg13g2_nor2_1``      4       6
``sg13g2_inv_1``       5       6
``sg13g2_a21oi_1``     2       6
``sg13g2_sdfrbp_1``    1       6
=====================  ======  ==============================================

The three clusters are ``unit_0``, ``unit_1`` and ``unit_2``, two at the register file and one at the SPI slave. The
assignment counted them before it took any cell. In a first trial, whose reading of cluster names found none near,
it stopped and listed every type as short. Each gate went to the free spare nearest its neighbours, and gates
were then swapped while the estimated wire length fell (1,961 um). The distance is from the spare to the centre of
what the gate connects to:

======================  ===================  ===========================  =============
Patch gate              Type                 Spare                        Distance (um)
======================  ===================  ===========================  =============
register ``lock_lost``  ``sg13g2_sdfrbp_1``  ``spare_unit_1_0_sdfrbp_1``  34.2
``_15_``                ``sg13g2_nand2_1``   ``spare_unit_1_12_nand2_1``  47.1
``_16_``                ``sg13g2_nor2_1``    ``spare_unit_1_15_nor2_1``   55.8
``_17_``                ``sg13g2_inv_1``     ``spare_unit_1_19_inv_1``    68.0
``_18_``                ``sg13g2_nor2_1``    ``spare_unit_1_14_nor2_1``   48.6
``_19_``                ``sg13g2_nor2_1``    ``spare_unit_2_15_nor2_1``   103.5
``_20_``                ``sg13g2_nand2_1``   ``spare_unit_2_13_nand2_1``  39.3
``_21_``                ``sg13g2_nor2_1``    ``spare_unit_2_14_nor2_1``   48.0
``_22_``                ``sg13g2_nand2_1``   ``spare_unit_2_12_nand2_1``  26.4
``_23_``                ``sg13g2_inv_1``     ``spare_unit_2_18_inv_1``    4.8
``_24_``                ``sg13g2_a21oi_1``   ``spare_unit_2_11_a21oi_1``  31.3
``_25_``                ``sg13g2_nand2_1``   ``spare_unit_0_12_nand2_1``  146.8
``_26_``                ``sg13g2_inv_1``     ``spare_unit_0_19_inv_1``    4.1
``_27_``                ``sg13g2_nand2_1``   ``spare_unit_0_13_nand2_1``  53.7
``_28_``                ``sg13g2_a21oi_1``   ``spare_unit_1_11_a21oi_1``  25.7
``_29_``                ``sg13g2_inv_1``     ``spare_unit_2_19_inv_1``    26.7
``_30_``                ``sg13g2_inv_1``     ``spare_unit_1_18_inv_1``    12.9
======================  ===================  ===========================  =============

The flop is ``spare_unit_1_0_sdfrbp_1``. Its clock pin stays on its 2.0 leaf ``clknet_leaf_67_core_trunk_net_3``,
which traces back to the ``core_clk`` pad as the register file's flops do. Its reset pin was already on the register
file's reset: ``net6478`` traces back through buffers to ``u_core.u_clk_rst.u_rst_core``, the synchronizer of
``rst_n`` that ``reg_rdata[2]`` also hangs from, so the step did not move it. Its scan pins stay, and it is element
197 of chain 4 as in 2.0. Its Q now drives two patch gates besides the next flop's scan input.

Nets and routing
----------------

The assignment lists every net whose pins change: 38. Sign-off's ``goals`` bound ``nets_rerouted`` at that count
(``signoff/fmx_chip_eco2.toml``, compared with the list by ``make eco2-nets``), and it measured 35, since the
three tie-cell outputs that change pins have no wires.

===========================================  =======================================  ================================================================================
Net                                          Wires                                    Change
===========================================  =======================================  ================================================================================
``eco2_15``                                  routed anew                              new
``eco2_16``                                  routed anew                              new
``eco2_17``                                  routed anew                              new
``eco2_18``                                  routed anew                              new
``eco2_19``                                  routed anew                              new
``eco2_20``                                  routed anew                              new
``eco2_21``                                  routed anew                              new
``eco2_22``                                  routed anew                              new
``eco2_23``                                  routed anew                              new
``eco2_24``                                  routed anew                              new
``eco2_25``                                  routed anew                              new
``eco2_26``                                  routed anew                              new
``eco2_27``                                  routed anew                              new
``eco2_28``                                  routed anew                              new
``eco2_lock_lost_d``                         routed anew                              new
``eco2_read_d_2_new``                        routed anew                              new
``spare_unit_1_lo``                          routed anew                              loses 12 pins
``u_core.u_spi.reg_addr[2]``                 kept, branch added (Metal4 held)         gains spare_unit_1_12_nand2_1/A
``u_core.u_spi.reg_addr[0]``                 kept, branch added (Metal4 held)         gains spare_unit_1_12_nand2_1/B
``u_core.u_spi.reg_addr[6]``                 routed anew                              gains spare_unit_1_15_nor2_1/A
``u_core.u_spi.reg_addr[4]``                 routed anew                              gains spare_unit_1_15_nor2_1/B
``u_core.u_spi.reg_addr[3]``                 routed anew                              gains spare_unit_1_14_nor2_1/A
``spare_unit_2_lo``                          routed anew                              loses 13 pins
``u_core.u_spi.reg_addr[5]``                 kept, branch added (Metal4 held)         gains spare_unit_2_15_nor2_1/A
``u_core.u_spi.reg_addr[1]``                 kept, branch added (Metal4 held)         gains spare_unit_2_14_nor2_1/B
``spare_unit_1_0_sdfrbp_1.scan_Q``           routed anew                              gains spare_unit_2_12_nand2_1/A; gains spare_unit_1_11_a21oi_1/A1
``u_core.u_spi.reg_read``                    routed anew                              gains spare_unit_2_12_nand2_1/B
``_15530_``                                  routed anew                              gains spare_unit_2_11_a21oi_1/B1; loses u_core.u_regs.reg_rdata[2]$_DFFE_PN0P_/D
``spare_unit_0_lo``                          routed anew                              loses 5 pins
``u_core.u_spi.reg_write``                   kept, branch added (Metal4 held)         gains spare_unit_0_12_nand2_1/A
``u_core.u_spi.shift_q[2]``                  kept, branch added (Metal4 held)         gains spare_unit_0_12_nand2_1/B
``u_core.u_wide_rx.u_loss_cross.dst_pulse``  kept, branch added (Metal4 Metal5 held)  gains spare_unit_1_11_a21oi_1/B1
``_15469_``                                  routed anew                              bit 0 of the revision: driver u_tie_hi to u_tie_lo
``_19465_``                                  routed anew                              bit 0 of the revision: driver u_tie_lo to u_tie_hi
``_15494_``                                  routed anew                              bit 1 of the revision: driver u_tie_hi to u_tie_lo
``_19466_``                                  routed anew                              bit 1 of the revision: driver u_tie_lo to u_tie_hi
``_19459_``                                  routed anew                              bit 2 of the revision: driver u_tie_hi to u_tie_lo
``_15520_``                                  routed anew                              bit 2 of the revision: driver u_tie_lo to u_tie_hi
===========================================  =======================================  ================================================================================

Seven nets that gain a load reach Metal4 or Metal5 in 2.0. They keep every 2.0 wire, and each gets a branch from its
new load that taps its own Metal2 or Metal3 wire at the point nearest that load, 42 to 191 um from it. Every other
changed net was routed anew. The router saw the listed nets alone: in a scratch layout read from the DEF, the other
30,128 nets were special nets with their wires held as rectangles and vias, and each tap was a pin of its branch.
It used Metal1 to Metal3 and Via1 and Via2, and no net needed a higher layer. The scratch route ended with
17 violations, every one between a branch and the held wire of its own net, which the splice joins. The splice
wrote the routed nets into the 2.0 DEF, and every other line of the DEF stayed as released. On the spliced layout
the wiring check found no open or dead end, the router's rule check of the change's area found no violation, and the
antenna check found no net.

The three revision bits moved between the tie cells of their pairs, but not in Metal1 and Via1 alone. In 2.0 the
router reaches each tie output with Via1 from Metal2, and the other tie cell's output lies beyond the first cell's
own Metal1, so no Metal1 jumper can join it. The router routed the three nets anew. Bits 0 and 1 went from Metal2
and Via1 to Metal1 to Metal3 with Via1 and Via2, bit 2 from Metal1 to Metal3 to Metal2 and Via1. The next base should
place each pair so that one Metal1 or Via1 edit reaches either output, for example with both outputs under the same
Metal2 stub.

Masks
-----

``flow/mask_diff.py`` compared the released 2.0 GDS with the 2.1 GDS, shape by shape in every cell:

======  =====  ==================  =================  =====  =======  =======
Mask    Layer  Shapes in released  Shapes in changed  Added  Removed  Verdict
======  =====  ==================  =================  =====  =======  =======
Metal1  8/0    3721030             3721065            97     62       differs
Metal2  10/0   2394821             2395195            647    273      differs
Metal2  10/22  319572              319394             0      178      differs
Via1    19/0   1879151             1879166            77     62       differs
Via2    29/0   1203353             1203527            199    25       differs
Metal3  30/0   913859              914189             381    51       differs
Metal3  30/22  247593              247515             0      78       differs
======  =====  ==================  =================  =====  =======  =======

No base layer, no supply layer (TopVia1 to TopMetal2) and no layer from Via3 up differs. The same comparison failed,
as it must, on a copy of the 2.0 GDS with one Activ shape added. The 2.0 metal fill was kept: 256 fill shapes of
1,252,983 gave way to new wires (178 on Metal2, 78 on Metal3), and every other fill shape stayed in place.

Slack of the new paths
----------------------

Every path through the patch's cells, into the new flop's D and into ``reg_rdata[2]``'s D, timed by
``flow/eco_paths.tcl`` as sign-off times them, one mode and corner a session, on sign-off's extraction:

=======  ======  ================  ===============
Mode     Corner  Worst setup (ns)  Worst hold (ns)
=======  ======  ================  ===============
tx       slow    +4.177            +0.714
tx       typ     +5.786            +0.401
tx       fast    +6.705            +0.232
rx       slow    +4.177            +0.714
rx       typ     +5.786            +0.401
rx       fast    +6.705            +0.232
shift    slow    +34.758           +0.714
shift    typ     +36.367           +0.401
shift    fast    +37.286           +0.232
capture  slow    +34.758           +0.714
capture  typ     +36.367           +0.401
capture  fast    +37.286           +0.232
=======  ======  ================  ===============

No path needed repair, so no spare buffer, delay cell or diode was used and no net was rerouted for timing.

Before and after
----------------

Both columns come from this run of record: release 2.0 as its stages rebuilt it, and release 2.1 made on it.

=============================================  ======================  ======================
Figure                                         Release 2.0             Release 2.1
=============================================  ======================  ======================
Worst setup slack, rx, slow (``ret_data[0]``)  +0.065 ns               +0.065 ns
Worst setup slack, tx, slow                    +0.216 ns               +0.216 ns
Worst hold slack, fast (shift and capture)     +0.032 ns               +0.033 ns
Hold slack, rx and tx, fast                    +0.040, +0.041 ns       +0.040, +0.041 ns
Flat timing, worst setup and hold              +0.066 ns, +0.031 ns    +0.066 ns, +0.031 ns
Hold cells of the chip (share of cell area)    1,357 (3.14%)           1,357 (3.14%)
Chip cell area                                 578,962 um²             578,962 um²
Chip wire length, vias                         1,593,629 um, 228,770   1,595,881 um, 228,959
Power, typical corner, receive workload        231.45 mW               231.45 mW
Clock power                                    10.85 mW                10.85 mW
Static IR drop, chip                           0.343%                  0.343%
Worst current-density ratio (Metal1 pin)       0.494                   0.494
Worst clock slew                               53 ps                   53 ps
Core domain skew, slow                         0.206 ns                0.203 ns
Insertion from the pad, at most                2.63 ns, 3.15 ns (USB)  2.63 ns, 3.15 ns (USB)
Spare cells used and free                      0 and 924               17 and 907 (``unit_0`` 3,
                                                                       ``unit_1`` 7, ``unit_2`` 7)
Coverage, lines and branches (chip)            94.8%, 91.8%            94.8%, 91.8%
Mutants caught (chip), all and control         27 and 20 of 30 and 20  26 and 20 of 30 and 20
=============================================  ======================  ======================

The wires of the change add 2,252 um and 189 vias. The core skew changed by 3 ps at its earliest sink, and no other
clock figure moved. The spare check (``make signoff``, step ``spares``) counted the used cells on the final layout,
compared them with the assignment's list and failed, as it must, on the list with one name left out.

Function
--------

Sign-off's function checks ran on the patched copy (``designs/fmx_chip_eco2.json``): design, bench (20 runs), coverage, mutants and gate-level simulation on
the synthesized and final netlists (24 items) all passed. The four surviving mutants, 3, 9, 17 and 22 of the default
draw, are the ones that ``doc/units/verification_chip.rst`` classifies. Mutant 17, which the same run proved
equivalent on the 2.0 RTL, stayed undecided on the copy, so 26 of 30 were caught against 2.0's 27. The chip bench's
checks of ``lock_lost`` and ``ID``, and a testbench of ``fmx_regs`` alone for the first cycle after ``rst_n``, each
failed on its broken copy of the register file (``make eco2-tests``: 14 faults caught, the unbroken copy passing).
Equivalence of the final netlist with the resynthesized patched RTL and its match with the RTL passed, so the spares
carry the patch exactly.

Hand-off views of release 2.1
-----------------------------

``make handoff`` wrote them under ``build/handoff/fmx_chip_eco2`` from the run of record's build, beside the 2.0
views, which it wrote again with the checksums of ``runs/release_2_0.rst``. The codec block's views are those of
release 2.0. ``doc/pad_list.rst`` and ``doc/clock_report.rst`` are committed from this run. Sizes in bytes, SHA-256:

========================  ===========  ================================================================
View                            Bytes  SHA-256
========================  ===========  ================================================================
``clock_report.csv``           19,309  d8c4cd29864527a87d26e031f4699872fa3f9341e69623db61faeaf9affe19a6
``clock_report.rst``           26,852  7dbcf85532b9744d81fdf9468ee512c2c1258dbde4be6ac380681770bf6de15e
``fmx_chip.gds``          194,666,466  0d640fee32840e8c223bbecc6570f2bc3c0ad18af983c8c78d9bcfb21b07854e
``fmx_chip.lef``               23,404  ff44f4ed1c2a1ad4671f9ce01b8627edc33368e65bf5ec06ab1067c10d313dc9
``fmx_chip.v``              4,333,615  dc4fa145a08b92fee5a1d256da104862e1103483a49484e10ac26882f0130e25
``fmx_chip_capture.sdc``       38,979  99689f7675739227546faf8003e30cb517ff0fe3d4130736a9c80224509721f6
``fmx_chip_fast.spef``     44,788,844  239b9e14fe3706b76ffb14b46ea20cff8976ce782cdd7230cbefd2cae8d2dde7
``fmx_chip_physical.v``    11,780,414  e548cfbecceaa395b5911fc96c09a7c997e00eabea5548b5257f2171ddf6bcd9
``fmx_chip_rx.sdc``            41,402  7d8fc3362e072484a52d61be367fd645b2009e60ae43e3ccc76c5fa1c35c8a19
``fmx_chip_rx_fast.lib``      338,729  e56e9d5c5ac2755c4ee4b87656b6eb1cf4bbe78cd7a9c1f394a53a26b8302a34
``fmx_chip_rx_slow.lib``      335,836  d23c9cb3cb62c79f24eaf11fa825f7ade035631f42ef5d6d59d590a2ae755694
``fmx_chip_rx_typ.lib``       328,071  7827d34ceed16114310fc0bc7c8c4ca570f0f8b641356d08b0cab2c908a04c34
``fmx_chip_shift.sdc``         38,979  69e5509b67f11b9d329b3b8d64f66d4ea2e599481c370da3240db839220930a9
``fmx_chip_slow.spef``     44,788,844  5362d6e301e750450f0ea2bd7ef3c85d04276a48e1b56e02a91fd201b8d5c136
``fmx_chip_tx.sdc``            41,176  ce85afde24ff158f4af174fbe4cb5cb4784097270b49a2d72362e54ed73b0221
``fmx_chip_tx_fast.lib``      348,390  b306fb4768b584cf92d32e65b8738576c5ae2ecbc9756864d93a4a881bfbf02d
``fmx_chip_tx_slow.lib``      342,556  7c2fa179ba074215e05e8af163570d1fd73b5702105cf850ca8da32b01cb68cd
``fmx_chip_tx_typ.lib``       341,947  aec5cebfe9b31e7aadd4fb1f30bbe77ebde04a29f8a8581e9fd00fe41945a74b
``fmx_chip_typ.spef``      44,788,843  af3acfb63bf261abb863b7ba31f714ccfecd85d04b2495586531bdaeb06c476b
``pad_list.rst``               21,814  4ec1ba6a7211e55385d1b26c6b6b9232ac3e330d54921f2adc1dce553c982aaf
``pads.csv``                   14,042  eb022b5e86fa013b1e323131795a3239e528dc3c0fe491fa2df592a4dee91b00
========================  ===========  ================================================================

The four constraint files and ``pads.csv`` equal 2.0's, and ``pad_list.rst`` differs only in the layout that its
first line names. The LEF lists the same 84 pins with the same
shapes as 2.0's, in another order, because the 2.1 database is read from the spliced DEF.

What failed or went unchecked
-----------------------------

- The revision bits changed Metal2 and Metal3 as well as Metal1 and Via1 (see above).
- In the run of record ``make restart-bounds`` stopped after the 2.0 runs failed and never ran the 2.1 copy's. The
  copy's 24 restarts were run with the same script on the run of record's build right after it, at 04:21 UTC, and
  gave the same figures and the same one failure. The step now runs both and fails at the end.
- ``make restart-bounds`` fails on order 1 of ``restart_rx_fiber``, on 2.0 and on 2.1 alike: the receive lock comes
  back after 35.82 us against the specification's 19.02 us. The receive reader leaves its wait on the reset value of
  the run-flag synchronizer, rejoins the stopped writer's old session and reads a block that was never written. A
  second fault shows in the same order: ``STATUS.locked`` reads a stale 1 for about 10 us after the reset while
  ``fiber_clk`` is stopped, which contradicts the interface document. Adding the writer's 8-cycle wait to the reader
  removed the loss of lock in a copy of the RTL, but not the stale status, so the fix is not known in full. It was
  not put on the spares and waits for the next base. Sign-off's extra bench runs that session in orders 0, 2 and 3,
  because its mutant check needs runs that pass.
- The four-state check does not read ``lock_lost``, so a copy without its reset passes it. The chip bench's
  ``resets_rx`` checks that ``rst_n`` clears it.
- A loss that the counter drops at 0xFFFF still sets the flag, as the specification states, but no run reaches it.
- The sign-off bench's runs take 49 s together, over the 40 s that sign-off advises, since the 2.1 checks lengthen
  three runs.
- Back-annotated simulation and dynamic IR drop were not run, as in the earlier releases.
