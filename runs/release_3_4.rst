Release 3.4
===========

Release 3.4 is release 3.3 with the device fill of both layouts corrected. In 3.3 the Activ and GatPoly fill kept
only 1.0 um from the SRAMs, which draw NWell up to their outline, and so broke the kit's rule GFil.e (GatPoly:filler
space to NWell, 1.1 um) along the SRAMs' edges, in the chip and in the codec block. The fill now keeps 1.2 um from
every macro, as from every other cell with device layers (``doc/units/flow.rst``, Routing and fill). The RTL, the
constraints and every stage up to the final database are those of 3.3, and ``ID`` still reads 0x464D5808: the two
releases have the same function, and only the masks of the fill layers differ. Release 3.3's layout is withdrawn,
since it breaks a rule of the kit.

Its run of record is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 805ed51 with an empty
``build`` folder, from 10:33:53 to 12:14:08 UTC on 2026-12-26 on 15 cores (100 minutes), with the kit's DRC runner
on both layouts and the strict antenna check beside it. The release commit is 805ed51.

Verdicts
--------

=============================================  =====================================================================
Run                                            Verdict
=============================================  =====================================================================
Sign-off of ``fmx_fec``, run of record         SIGNOFF PASS, 29 checks passed
Sign-off of ``fmx_chip``, run of record        SIGNOFF OPEN, 27 checks passed; open: routing, electrical, sdc, each
                                               on its pending row; nothing failed
Own checks of ``make signoff``                 10 of 13 steps passed; failed: spares, model, ret-cross
``make model`` again, after rumur was          25 passed, 2 failed, on design review row 40 alone (12:15 to 12:18
installed                                      UTC, in the same clone)
``signoff run --release``, ``fmx_fec``         SIGNOFF PASS, 30 checks passed (``record`` compared), 12:18 to 12:22
``signoff run --release``, ``fmx_chip``        SIGNOFF FAIL, 28 checks passed (``record`` and ``mutants`` among them);
                                               failed: routing, electrical, sdc, on the open rows only, 12:22 to
                                               13:16
Kit DRC, main and extra rules                  ``fmx_fec``: no marker. ``fmx_chip``: no marker outside the kit's
                                               cells; 336 in the kit's own 30 mA pads, listed
(``make kit-drc``)
Strict antenna check                           no marker; its bad case failed first as it must
(``make antenna-strict``)
CI, clean clone of 13b2420                     16 of 16 steps passed, 12:18 to 12:45 UTC (27 minutes beside the
                                               release runs and the kit's DRC); ``ci-mutants-chip`` 27 of 30, control 20 of 20
CI, clean clone of 6722695                     16 of 16 steps passed, 14:36 to 15:01 UTC (25 minutes); the
                                               same mutants
=============================================  =====================================================================

The sign-off figures are those of 3.3: chip slack setup +0.182 ns (tx, slow) and hold +0.050 ns (rx, fast) over 96
items, codec block +0.392 ns and +0.045 ns over 42, power at the typical corner 233.8 mW for the chip and 18.6 mW
for the codec block, USB edges 3.368 ns at worst against 3.5 ns, *A* 1,856,142 um². Mutants of the chip: 27 of 30
(bar 85%) and control 20 of 20 (bar 70%) with both benches; coverage 95.4% of lines and 92.4% of branches. The
chip bench's twelve runs took 23.7 s (44.7 s in 3.3's run of record, on another machine).

The fill
--------

``flow/fill.py`` kept metal fill 1.0 um off each macro's outline and device fill 1.2 um off every other cell with
device layers, but took the macros out of the device fill's area with the same 1.0 um as the metal fill. The
SRAMs' NWell reaches their outline, so the GatPoly bars above and beside them stood 1.0 um from it. The kit's
runner, on a window of 100 by 40 um at the top edge of the audio SRAM (x = 1,200 to 1,300 um, y = 2,080 to 2,120
um) cut from the 3.3 layout, gave 13 GFil.e markers inside the window, at y = 2,099.295 um; on the same window of
3.4 it gives none. The codec block's two SRAMs had the same fault in its own fill.

The change moves no cell, wire or via: the chip's ``final.def`` has the SHA-256 269a69f5... of 3.3, and every
hand-off view but the two GDS files is byte for byte that of 3.3 (below). The fill logged by ``fill.py``:

=========================  ==========================  ==========================
Fill                       Codec block, 3.3 to 3.4     Chip, 3.3 to 3.4
=========================  ==========================  ==========================
Activ under GatPoly bars   396 to 396                  11,925 to 11,785
Activ squares of 4.5 um    395 to 367                  11,743 to 11,883
Activ squares of 2.0 um    2,252 to 2,308              22,546 to 22,546
Metal layers               unchanged                   unchanged
=========================  ==========================  ==========================

Kit DRC
-------

Sign-off's DRC runs the kit's decks with the kit's pads, corners and SRAMs and the codec block as black boxes, and
leaves the extra rules out of a release run of either level. ``make kit-drc`` (``doc/units/flow.rst``, Routing and
fill) runs the kit's own runner with its main and extra rules on the whole ``final.gds``. The codec block ran
without the global density rules, which hold for the chip, and each level's kit pads, corners and SRAMs also ran
alone from the kit's layout:

=================================  ======================================================================
Run                                Outcome
=================================  ======================================================================
``make kit-drc LEVEL=fmx_fec``     38 rule tables, no marker; its SRAM alone no marker (11:00 to 11:16
                                   UTC, from the working tree that became commit 13b2420)
``make kit-drc-chip``              39 rule tables with the density rules, no marker outside the kit's
                                   cells (11:17 to 14:19 UTC, of which the extra
                                   rules took 2 hours 52 minutes on one thread)
=================================  ======================================================================

Both ran in the working clone, whose ``final.gds`` of each level has the SHA-256 of the run of record's. The chip's
only markers are 336 of ``metal1_pin_Offgrid`` (Metal1 pin shapes off the 5 nm grid). The kit's bidirectional 30 mA
pad gives 12 of them alone, from the Metal1 pins of its clamp cell as the kit draws them, and the chip places 28 such
pads; the report matches all 336 to those pads and counts none. They can't be mended in the project without
changing the kit's cell. Sign-off takes the kit's pads as black boxes and does not see them. A first run of the
same runner on the chip by hand, from 10:14 to 13:01 UTC, gave the same markers; the extra rules took 2 hours 47
minutes of it on one thread.

The chip's report (``build/fmx_chip/kit_drc.rst``), its table of the kit's cells:

================================  ====================  ==========  =========  ================
Cell                              Rule                  Cell alone  Instances  In the layout
================================  ====================  ==========  =========  ================
sg13g2_IOPadVdd                   none                  0           4          0
sg13g2_IOPadIOVdd                 none                  0           4          0
sg13g2_IOPadIOVss                 none                  0           4          0
sg13g2_IOPadVss                   none                  0           4          0
sg13g2_IOPadIn                    none                  0           10         0
sg13g2_IOPadInOut30mA             metal1_pin_Offgrid    12          28         336
sg13g2_IOPadInOut16mA             none                  0           39         0
sg13g2_IOPadOut16mA               none                  0           3          0
sg13g2_Corner                     none                  0           4          0
RM_IHPSG13_2P_256x32_c2_bm_bist   none                  0           1          0
RM_IHPSG13_2P_512x32_c2_bm_bist   none                  0           4          0
================================  ====================  ==========  =========  ================

``make kit-drc-case``, also part of CI, runs first in each: device fill 1.0 um from an NWell box gives one GFil.e
marker and fails as it must, and 1.2 um gives none.

Hand-off views of release 3.4
-----------------------------

``make handoff`` wrote them under ``build/handoff`` from the run of record's build (12:19 to 12:21 UTC).
``doc/clock_report.rst`` and ``doc/pad_list.rst`` are unchanged. Every view is the same file as in release 3.3
(``runs/release_3_3.rst``) but the two GDS files. Sizes in bytes, SHA-256:

=================================  ===========  ================================================================
View                                     Bytes  SHA-256
=================================  ===========  ================================================================
``fmx_chip/clock_report.csv``           19,321  396cf5bb7002f07fb44453eedf4857cc116e213d7bcb8f305b874e82678d29b9
``fmx_chip/clock_report.rst``           26,837  b798667723f97c3bb98730559b2e452c6c6a383764ddd3d1a77aacdc5543e8a9
``fmx_chip/fmx_chip.gds``          195,279,622  7c0d5196df50fc3a80006d567ba32b645217aa5276fc3ba47c6a3a2041ed81a0
``fmx_chip/fmx_chip.lef``               23,404  a24e6fbdbb2c03684df69d89966f9f04c59ee920b50c72820e338f6efe64217d
``fmx_chip/fmx_chip.v``              4,487,523  1d38954aa8612e44ba2326a3f73e49eae5a22d05a85f17fb12f2fc7ff34f224c
``fmx_chip/fmx_chip_capture.sdc``       38,979  99689f7675739227546faf8003e30cb517ff0fe3d4130736a9c80224509721f6
``fmx_chip/fmx_chip_fast.spef``     46,825,087  0dbf19a5951b523c9e35e446ac271a8102bcc916008ef119f781688d687c8739
``fmx_chip/fmx_chip_physical.v``    11,865,369  d87fd1e55102131a5fcb5978e85725bbe76b763bd21752ab9134b89168e573f4
``fmx_chip/fmx_chip_rx.sdc``            42,284  00eb872700ddf0bfeeacbe8188c30b6607ef734c977d016be0c2a8d10fd35b9a
``fmx_chip/fmx_chip_rx_fast.lib``      337,452  e528ecc66050a5046cbf6a5a9da3587ff16f7d672c38a998d4f56008f1bdc948
``fmx_chip/fmx_chip_rx_slow.lib``      343,616  cee22b51b19feaaaacfc56822184a5d9ed36bfaceccdf4081cd304ee4ba859fd
``fmx_chip/fmx_chip_rx_typ.lib``       328,579  700a1d51483dc36789aa7a9609fd07e8cb7c4d330a0ea51e871eae1ee7c491db
``fmx_chip/fmx_chip_shift.sdc``         38,979  69e5509b67f11b9d329b3b8d64f66d4ea2e599481c370da3240db839220930a9
``fmx_chip/fmx_chip_slow.spef``     46,825,087  2cf7b074de4456a48056e3830f2feadcc4944d96fb5ca8c8ff45b29ca6b3b5a6
``fmx_chip/fmx_chip_tx.sdc``            42,058  0b09892dbf7a52f1dc1729bc150ee5344f7d63c5dc5e4c87678b4b4e0288df23
``fmx_chip/fmx_chip_tx_fast.lib``      348,131  9deba9d9c35f3fb5cd03790104088d2401ec6b7a33cd1f05671720fc22c61fd7
``fmx_chip/fmx_chip_tx_slow.lib``      352,937  dd37ac1753d649ff4daee2e7984d21deb0a553da31d02d0416aa756b10d0e3a6
``fmx_chip/fmx_chip_tx_typ.lib``       342,617  8c89d604a1981be224d38667411cbc78bb603fc9ce6696aa21b1cd834749539e
``fmx_chip/fmx_chip_typ.spef``      46,825,086  141d30253270b3eae783716cda21bee603f32fb2cca534c327755b6dc1f0d164
``fmx_chip/pad_list.rst``               21,809  65d790da041e13c1852f6c79541cd5ca6ba82cfbfe8b2a973a42a9c8d66a3562
``fmx_chip/pads.csv``                   14,042  eb022b5e86fa013b1e323131795a3239e528dc3c0fe491fa2df592a4dee91b00
``fmx_fec/clock_report.csv``             1,747  cee54d5307b3d20edc97f1489c5c99b75539610895b0235aa3b6d10d941ae4dd
``fmx_fec/clock_report.rst``             3,422  96d9ffecb2a4423c5596cf61039ea1a99d796fff69aeacae27aae4ebeb6bda29
``fmx_fec/fmx_fec.gds``             27,088,970  8850ee1cf6264327ab8205cabdf6a884812df2da8412061c2324e5c7c82224bc
``fmx_fec/fmx_fec.lef``                 62,232  7bc057ab025969f486f48c581658753e31abe69b762a778bd7e9e3b4a88c048b
``fmx_fec/fmx_fec.v``                1,732,431  04615fe5ee6914a5e030908bee844aea2f86d7a8a45b6e2b19bf00de6559eeec
``fmx_fec/fmx_fec_fast.lib``           457,157  324c63bc660f4a463b66513e06d8480c98999d7900ad0ed716fe405b7cd74136
``fmx_fec/fmx_fec_fast.spef``       21,841,637  842db2e0645ab129ef8be8b5fe545bb93b60ba6f1907dc40f6d2cb814518cb7f
``fmx_fec/fmx_fec_func.sdc``            68,671  c2247b8f190295445f0342762a8c7a765ff46f81b8d4cf7faba09721267dafcd
``fmx_fec/fmx_fec_physical.v``       3,479,354  131fbc213a63ff17438a7e93af021f641a9474cf26b2ae28abed59881ff3932d
``fmx_fec/fmx_fec_shift.sdc``           68,817  d4e41a25451a8e0224529b44eae1c4825fef28b69be08d08f03f74543757b57d
``fmx_fec/fmx_fec_slow.lib``           460,985  6f23f7c5694ce604f081bcf825dfef7438d7a9f8904e6957cb40d91710deb5ab
``fmx_fec/fmx_fec_slow.spef``       21,841,637  cc8c9985210dbfa89d8ecc8fd78d257f583c576afbdf678f4aec4f666bd012d7
``fmx_fec/fmx_fec_typ.lib``            463,216  8c7a7ec0ca451a5250abbc9ba2c90686c96b0013657d18d82db4f27882421a42
``fmx_fec/fmx_fec_typ.spef``        21,841,636  e08326b0e221301b731e8419b7b5a8cca80112a21a44c15a44b5bab93e89a27a
=================================  ===========  ================================================================

Rebuilt views
-------------

``make release-views RELEASE=3.4``, on the working tree that lists the release and holds this record, rebuilt commit
805ed51 in an empty folder from 13:04 to 13:10 UTC and gave all 31 views that need no sign-off run with the SHA-256
above (``PASS: 31 same, 4 not rebuilt``, the four being the clock reports).

Back-annotated simulation
-------------------------

The back-annotated simulations were not run again: the netlists, SPEF and Liberty views that they read are those of
3.3, on which ``make sdf-sim-chip`` passed 4 of 4 and ``make sdf-sim`` 12 of 12.

Release runs
------------

``signoff run --release`` ran on the run of record's build, for each level with its own ``--out``. A release run
allows no pending row, so the chip fails on its three open checks; every other check passed. It counts the chip
bench alone for mutants and coverage: 26 of 30 of the general draw (86.7%, bar 85%), 16 of 20 of the control draw
(80%, bar 70%), 93.6% of lines and 90.3% of branches. Every figure recorded in ``runs/signoff.csv`` matched (15 at
the codec block, 20 at the chip). Both release runs leave the kit's extra DRC rules out, as each level has over
10,000 cells.

What failed or went unchecked
-----------------------------

* In the run of record ``make model`` failed all 27 models, because the new machine had no rumur: the step could not
  generate a verifier. After ``apt-get install rumur`` (2025.02.02-1) the same make in the same clone gave 25
  passed and 2 failed, the two on design review row 40.
* *A* is 1,856,142 um², 11,986 um² over the frozen die's (``runs/area_trial.rst``).
* ``make model`` and ``make ret-cross`` fail on design review row 40 alone, a third delivery of a return-link
  message after two core datapath resets in one stop of ``ret_clk``.
* The rows of release 3.0 stay open: pad load (10.29 pF against the pads' 10 pF tables), and the tool rows on
  ``routing:top_layer`` (80 bond-pad ports on TopMetal2) and ``sdc:output_delay`` (the forwarded clocks defined on
  their pad pins), each tried again in this run with the same outcome.
