Release 2.0
===========

Release 2.0 is a new base for every mask. It holds the lock-loss counter of release 1.1 in the RTL, restarts every
session by itself when a far clock stops and starts again around a core datapath reset, reads ``ID`` 0x464D5803 from
a revision that a change of Metal1 and vias alone can set, and carries spare cells at both levels. Its run of record
is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 37a0978 with an empty ``build`` folder. It
ran from 21:31 to 22:53 UTC on 2026-12-22 on 15 cores, 81 minutes, most of them in the chip's sign-off.

Verdicts
--------

=============================================  ============================================================
Run                                            Verdict
=============================================  ============================================================
Sign-off of ``fmx_fec``, run of record         SIGNOFF PASS, 29 checks passed
Sign-off of ``fmx_chip``, run of record        SIGNOFF OPEN, 27 checks passed; open: routing, electrical, sdc
Own checks of ``make signoff``                 7 of 7 steps passed (targets of both levels, spare check, scan
                                               shift, four-state check)
``signoff run --release``, ``fmx_fec``         SIGNOFF PASS, 30 checks passed (``record`` compared)
``signoff run --release``, ``fmx_chip``        SIGNOFF FAIL, 28 checks passed (``record`` compared); failed:
                                               routing, electrical, sdc, on the open rows only
=============================================  ============================================================

**The chip is not signed off.** Its open items are the 12 pad-load rows (39 bidirectional 16 mA pads at 10.29 pF
against their tables' 10 pF) and the two ``tool:`` rows of ``signoff/pending``, each tried again on this layout with
signoff 1.6d. They read as on release 1.0 and 1.1:

.. code-block:: text

   SIGNOFF PASS fmx_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fmx_chip (not signed off): 27 passed; open: routing, electrical, sdc; not applicable: frozen, rebuilt, faults, record
   7 passed, failed: none

The release runs read the build of the run of record and wrote their reports to their own folders
(``--out build/release_runs/LEVEL``). The release bars allow no open item, so the chip fails them on exactly the open
rows, as releases 1.0 and 1.1 did:

.. code-block:: text

   SIGNOFF PASS fmx_fec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       19 of 19 items passed
   FAIL  electrical   25 of 37 items passed
   FAIL  routing      5 of 6 items passed
   FAIL  sdc          45 of 47 items passed
   SIGNOFF FAIL fmx_chip (not signed off): 28 passed; failed: routing, electrical, sdc; not applicable: frozen, rebuilt, faults

Spare cells
-----------

Each cluster holds 21 cells, 333.85 um²: two ``sg13g2_sdfrbp_1``, two each of NAND2, NOR2, inverter, AOI21, AOI22,
MUX2 and XOR2, one ``sg13g2_buf_4``, one ``sg13g2_dlygate4sd3_1``, one ``sg13g2_antennanp``, and one tie-low and one
tie-high cell. ``doc/units/flow.rst`` describes the plan, the connections and the protection. The reach is the
distance from a standard cell to the nearest cluster, on the final layout.

=================  ========  ============  =============================  ===================================
Level              Clusters  Area          Share of standard-cell area    Reach, worst and 95%
=================  ========  ============  =============================  ===================================
``fmx_chip``       44        14,689 um²    2.54% (2.72% placed)           port bands 199 and 142 um, SRAM
                                                                          channels 191 and 147 um, logic 305
                                                                          and 225 um
``fmx_fec``        12        4,006 um²     1.76% (1.81% placed)           SRAM edge 172 and 149 um, logic 253
                                                                          and 144 um
=================  ========  ============  =============================  ===================================

The chip's 44 clusters are 7 in the SRAM channels, 24 on the port bands' centre lines about 291 um apart, 9 at the
register file, SPI, USB, GPIO, link and interleaver units and 4 over the rest of the logic. The codec block's 12 are 2
at its SRAM's pin edge and 10 over its logic, inside its frozen outline of 773.76 x 778.68 um, which its cells,
spares and SRAM fill to 54.5%.

*A*, the placed standard cells and macros, is 1,841,943 um² on the chip, against the 1,844,156 um² that the frozen
die of 2,560 um allows at 54%. The core-limited side is therefore 2,558.5 um. It fits because two recoveries, each
taken from a report, made room for the spares: shared tie cells at placement and 116 duplicate registers removed from
the RTL (``doc/units/flow.rst``, "Budget"). The spare check failed, as it must, on a copy of the placed chip without
the band cluster ``band_0``.

Before and after
----------------

Release 1.1's figures come from its run of record at commit 58341e9 (``runs/eco_lock_loss.rst``), but for the
mutants, which are the default draw on the release 1.0 bench (``doc/units/verification_chip.rst``).

=============================================  ======================  ======================
Figure                                         Release 1.1             Release 2.0
=============================================  ======================  ======================
Worst setup slack, tx, slow                    +0.195 ns               +0.216 ns
Worst setup slack, rx, slow                    +0.341 ns               +0.065 ns
Worst hold slack, fast                         +0.027 ns (rx)          +0.032 ns (shift, capture)
Hold slack, rx, fast                           +0.027 ns               +0.040 ns
Flat timing, worst setup and hold              +0.195 ns, +0.027 ns    +0.066 ns, +0.031 ns
Codec block setup and hold                     +1.834 ns, +0.144 ns    +1.802 ns, +0.031 ns
Hold cells of the chip (share of cell area)    1,376 (3.28%)           1,357 (3.14%)
Chip cell area                                 579,601 um²             578,962 um²
Chip wire length                               1,574,003 um            1,593,629 um
Power, typical corner, receive workload        231.77 mW               231.45 mW
Clock power                                    11.42 mW                10.85 mW
Codec block power                              18.00 mW                18.42 mW
Static IR drop, chip                           0.345%                  0.343%
Worst current-density ratio (Metal1 pin)       0.400                   0.494
Worst clock slew                               65 ps                   53 ps
Core domain skew (slow)                        0.301 ns                0.206 ns
Insertion from the pad, at most                2.59 ns, 3.15 ns (USB)  2.63 ns, 3.15 ns (USB)
SRAM clock pins against their flops            -0.045 to +0.122 ns     -0.019 to +0.096 ns
Coverage, lines and branches (chip)            94.72%, 91.67%          94.75%, 91.77%
Mutants caught (chip), all and control         26 and 19 of 30 and 20  27 and 20 of 30 and 20
=============================================  ======================  ======================

The rx worst setup path is the forwarded output ``ret_data[0]`` against ``clk_ret_fwd``, and it is met at every
corner. This record first named the reset recovery from the core datapath reset's synchronizer to the interleaver
RAM's read register, which is the first path of sign-off's ``setup.rpt`` but has +2.124 ns. The trace of the fall
from 1.1 and the fix for the next base are in ``runs/rx_setup_margin.rst``. The codec block's hold slack fell from
0.144 to 0.031 ns at the fast corner, still positive, with its 24 spare flops on the tree. The wire length grew by
1.2%, with the spare nets and the clusters' places.

Hand-off views of release 2.0
-----------------------------

``make handoff`` wrote them under ``build/handoff`` from the run of record's build. ``doc/pad_list.rst`` and
``doc/clock_report.rst`` are committed from this run. Sizes in bytes, SHA-256:

=================================  ===========  ================================================================
View                                     Bytes  SHA-256
=================================  ===========  ================================================================
``fmx_chip/clock_report.csv``           19,309  762fdca338167f41c6d4657994cdc4a3247caf2a33993c6d176e24733b09cd16
``fmx_chip/clock_report.rst``           26,837  c21a14b4e66283b4fd55c9dc0b08f6fb19a71fdb2e9af198a15bab0d2aa64bf4
``fmx_chip/fmx_chip.gds``          194,645,950  6b07f4d9018a5c0e909e44f3d8ce09c50d8d675e6902f1067c79a403cc39a675
``fmx_chip/fmx_chip.lef``               23,404  a24e6fbdbb2c03684df69d89966f9f04c59ee920b50c72820e338f6efe64217d
``fmx_chip/fmx_chip.v``              4,333,018  8e89b0ee50cd2923dd792d1670c5e89f8778151fdc6955391d8730f0bafc5a9f
``fmx_chip/fmx_chip_capture.sdc``       38,979  99689f7675739227546faf8003e30cb517ff0fe3d4130736a9c80224509721f6
``fmx_chip/fmx_chip_fast.spef``     43,942,944  1095c9b5a17ee807075b11ea2a7b652f767f7f2b4e6118b478c85d5633e56209
``fmx_chip/fmx_chip_physical.v``    11,779,817  e4840de0968803f3c6c48e3bb48420280344e0a019f2674013b6902e7ba38e6a
``fmx_chip/fmx_chip_rx.sdc``            41,402  7d8fc3362e072484a52d61be367fd645b2009e60ae43e3ccc76c5fa1c35c8a19
``fmx_chip/fmx_chip_rx_fast.lib``      338,777  09b03c63fa80b50814cdc89f88113b7e507bb03c4f041d43240e2ece37398f38
``fmx_chip/fmx_chip_rx_slow.lib``      335,763  ad90dd4ee2d70b80902a67c150d05aae1b24a3220ace401247e5286e35b1b58b
``fmx_chip/fmx_chip_rx_typ.lib``       328,037  2b480a432842ffbecd02465889b7a4454913ad89c2081e3ea88890222ef4e113
``fmx_chip/fmx_chip_shift.sdc``         38,979  69e5509b67f11b9d329b3b8d64f66d4ea2e599481c370da3240db839220930a9
``fmx_chip/fmx_chip_slow.spef``     43,942,944  8a851c0389677cefc9f9defbb42aa1364077aa41de6c1bcedcb4f3a6759f3436
``fmx_chip/fmx_chip_tx.sdc``            41,176  ce85afde24ff158f4af174fbe4cb5cb4784097270b49a2d72362e54ed73b0221
``fmx_chip/fmx_chip_tx_fast.lib``      348,437  478b0646fdc8b2f18de8a96a9d93f5a2723b5cd7188e6dd827d5bc9f49106a89
``fmx_chip/fmx_chip_tx_slow.lib``      342,466  42ab6720b0b46f2e360064341cc3fbed5843ef20758e1aaee0e89ae1b7b893de
``fmx_chip/fmx_chip_tx_typ.lib``       341,937  4abfabbf68e96430a37ddf04f3d3a7733ca0a1d1b27b8899fe261b3a5002f99f
``fmx_chip/fmx_chip_typ.spef``      43,942,943  cd27a1569b945ce4981cecc4582675a76b1675a258e19b5fd74ae62107f15541
``fmx_chip/pad_list.rst``               21,809  65d790da041e13c1852f6c79541cd5ca6ba82cfbfe8b2a973a42a9c8d66a3562
``fmx_chip/pads.csv``                   14,042  eb022b5e86fa013b1e323131795a3239e528dc3c0fe491fa2df592a4dee91b00
``fmx_fec/clock_report.csv``             1,747  271fb5e154f4b922757a45043a1127796d156555e0e1018a109a0805752d5dff
``fmx_fec/clock_report.rst``             3,422  8399e25687b312402e101b0efc42f02c0ce4c398bda276ee6c6a0eff57ed69e5
``fmx_fec/fmx_fec.gds``             27,191,984  6e97b0d5abe87226d27eda0c071a704c5d44e0bf263561e0956da681de813c1c
``fmx_fec/fmx_fec.lef``                 57,941  e050ae6b33a59303e1501a3ae03a692438ec0df8ac01d182858c4a1c0f38cb08
``fmx_fec/fmx_fec.v``                1,714,572  2a4c2140d17bd49297b2b17faae13510a13841d9ad76a5a2eb67d2553012af78
``fmx_fec/fmx_fec_fast.lib``           437,076  14f23e5da9b8d75e43fcdcd260a7be127b4049c47507ffc464f0e1285f909f83
``fmx_fec/fmx_fec_fast.spef``       21,509,114  77ba876e89feeae4a858b5b5cb568d6b2a4a6c757049e61c888aa24c5a968945
``fmx_fec/fmx_fec_func.sdc``            62,095  3490a91515199957ba7dea65f47fbe650cce9cea50a9c37ebbfcb5c8b759f54f
``fmx_fec/fmx_fec_physical.v``       3,483,830  609d4aa39f22b9c8fd3cb09ba2a1b3d350786be43661d4f88c612b948488cb5b
``fmx_fec/fmx_fec_shift.sdc``           62,225  fececf8ec6ab746615c3cb2ddf2622441ef34f4c49989867da7223301d1baf5f
``fmx_fec/fmx_fec_slow.lib``           439,996  c4cf66aaaaad88a447bb440ca05b1c24651c381a38e22a3519423aded2f8d9c9
``fmx_fec/fmx_fec_slow.spef``       21,509,114  e6e4b7824114b9f2f90af47d20b6e1cdb37ad3822393a189e431a472733fb783
``fmx_fec/fmx_fec_typ.lib``            437,102  34144061e6bff991d6bbc2142f3299ebe9425d8317ba377f274138bc5c061ba3
``fmx_fec/fmx_fec_typ.spef``        21,509,113  4d52ee61d074666ed9fb90057419659264ce23dde71f74be5360081e82358c87
=================================  ===========  ================================================================

Not run
-------

Back-annotated simulation and dynamic IR drop were not run, as in the earlier releases. The sign-off command's own
mutant draw on 2.0 caught 27 of the chip's 30 mutants and 20 of 20 in control logic. The three survivors, numbers 3,
9 and 22 of the default draw, are the ones that ``doc/units/verification_chip.rst`` classifies for release 1.0, with
the same changes at the same places, so no new survivor came with 2.0.
